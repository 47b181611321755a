# ============================================================================
# checks.mk
# Timer and simulator commands of the project's own checks
# ============================================================================

PNR_TOOL ?= laypnr
SIM_TOOL := poppy

# Longest run of one check step, in seconds
CHECK_TIME_LIMIT := 1800

# OpenROAD Tcl in the layout tool, on four threads
# $(call check_timer,SCRIPT,ENVIRONMENT)
check_timer = env $(2) timeout $(CHECK_TIME_LIMIT) $(PNR_TOOL) -threads 4 -exit $(1)

# Four-state netlist simulation with the kit's cell models, without their
# timing blocks and with the SRAM models' functional view. $error or a
# failed assertion gives a non-zero status.
# $(call check_simulation,TOP,FILES,PLUSARGS)
check_simulation = timeout $(CHECK_TIME_LIMIT) $(SIM_TOOL) sim -nospecify -DFUNCTIONAL --threads 4 \
                   --top $(1) $(2) $(3)
