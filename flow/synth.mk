# synthesis
# lvt comes first, so flops and clock buffers are lvt; DFFHQx4, which has no
# scan twin, is barred on make's command line in flow.mk because the platform
# overwrites DONT_USE_CELLS
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1298.7
