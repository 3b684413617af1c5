# Tools for each step. The flow's make file calls these variables only.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
PICTURE_TOOL := openroad

THREADS := 4

# synthesis: OUT_DIR TOP SDC MACRO_LIB_LIST RTL_FILES..
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# one layout stage: a Tcl file of OpenROAD commands
PNR = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# pictures of a DEF, without a display
PICTURE = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -exit
