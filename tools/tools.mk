SYNTH = TMPDIR=/tmp gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -no_splash -exit -threads $(NUM_THREADS)
PNR_SCRIPT = $(PNR)
