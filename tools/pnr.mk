PNR_THREADS ?= 8
PNR := laypnr -exit -no_splash -threads $(PNR_THREADS)

# settings of the router's timer that every timing stage of flow/ sources
export TIMER_SETUP := tools/timer_setup.tcl
