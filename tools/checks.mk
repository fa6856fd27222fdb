# -----------------------------------------------------------------------------
# checks.mk: simulator and layout tool command lines of the project's own checks
# -----------------------------------------------------------------------------

# The scripts fill in @SOURCES@ (a file with one source a line) and @TOP@,
# and append their plusargs
CHECKS_SIM_THREADS ?= 4
CHECKS_SIM_RTL     = poppy sim --threads $(CHECKS_SIM_THREADS) --seed 1 -f @SOURCES@ --top @TOP@

# With these defines the kit's cell models give flops and latches one time unit of
# clock-to-output and gates none, so that a shift never depends on the order
# in which the simulator settles a clock tree's zero-delay events
CHECKS_SIM_GATES   = poppy sim --threads $(CHECKS_SIM_THREADS) --seed 1 -nospecify \
                     +define+FUNCTIONAL +define+UNIT_DELAY=\#1 -f @SOURCES@ --top @TOP@

# Part of every check's input hash
CHECKS_SIM_VERSION = poppy --version

# The layout checks (floorplan, placed layout, ECO room) and their tests read
# the DEF in laypnr. The test scripts take the command from the environment.
CHECKS_LAYOUT_THREADS ?= 4
export TDA_LAYOUT_TOOL = laypnr -threads $(CHECKS_LAYOUT_THREADS) -no_init -exit
CHECKS_LAYOUT_VERSION  = laypnr -version
