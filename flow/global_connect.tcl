# cells added by port buffering and repair have no supply nets until this runs
global_connect
