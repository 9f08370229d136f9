# scan_en and test_mode stay free here, so that the flow places and repairs the shift paths as well
set ::test_controls_free 1
source [file join [file dirname [info script]] func.sdc]
unset ::test_controls_free
