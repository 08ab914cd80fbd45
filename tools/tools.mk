# ----------------------------------------------------------------------
# tools.mk
# Commands of the synthesis, layout and proof tools
# ----------------------------------------------------------------------

THREADS       ?= 8

SYNTH          = gatesyn --run-record $(1)/synth.run.json tools/synth.tcl
LAYOUT         = laypnr -exit -no_splash -threads $(THREADS)
EQUIV          = tools/equiv.sh
EQUIV_MUTANT   = tools/equiv_mutant.sh
SIMULATE       = poppy sim
SIMULATE_SCRIPT = tools/simulate.sh

# Messages of the timer and the simulator that the scripts read in logs
TIMER_MESSAGES     = tools/timer_messages.txt
SIMULATOR_MESSAGES = tools/simulator_messages.txt

# Verdict of a proof that found a difference, as its report.json gives it
EQUIV_DIFFERENCE = NOT-EQUIVALENT

# Summary lines of the synthesis and route logs, printed after each stage
STAGE_MESSAGES = tools/stage_messages.sh

TOOL_VERSIONS  = gatesyn --version && laypnr -version && eqcheck --version && poppy --version

# Settings of the layout tool's own, sourced by every layout session
LAYOUT_SETUP   = tools/layout_setup.tcl
