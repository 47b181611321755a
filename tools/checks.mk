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

# Macro definition for the simulated sources
# $(call check_define,NAME)
check_define = -D$(1)

# The same with the cells' timing blocks and the delays of an SDF file
# annotated on the instance SCOPE, taking its DELAY values (min or max).
# Timing checks change no value and are written to REPORT.
# $(call check_timed_simulation,TOP,FILES,PLUSARGS,SCOPE,SDF,DELAY,REPORT)
check_timed_simulation = timeout $(CHECK_TIME_LIMIT) $(SIM_TOOL) sim -DFUNCTIONAL --threads 4 \
                         --top $(1) $(2) $(3) -sdf $(6):$(4)=$(5) -tchk_report $(7)

# Fails unless the simulation log shows the SDF applied whole: every cell
# and macro matched, no connection unresolved and no line unparsed.
# $(call check_sdf_applied,LOG,CHECK)
check_sdf_applied = grep -qE '^\[sdf\] .*: cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\).* 0 unresolved\).* parse errors 0;.* macro shells: ([0-9]+)/\2 matched' $(1) \
                    || { echo "$(2): FAIL, the SDF was not applied whole"; grep -m 1 '^\[sdf\]' $(1) | cut -c 1-400; false; }

# Reads the timing-check report, one violation a row (time, instance, cell,
# check, reference and event times, limit and shortfall in ps), and fails
# on any violation after START ps of an instance that EXEMPT (an extended
# regular expression) does not match, or on a line that it cannot read.
# Before START the bench's clocks have not begun, and the checks see only
# the netlist settling from its unknown start.
# $(call check_violations,REPORT,EXEMPT,CHECK,START)
check_violations = if test -s $(1); then \
  awk -F '\t' -v exempt="$(2)" -v check="$(3)" -v start="$(4)" ' \
    NR == 1 && $$0 == "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by" { next } \
    NF != 8 || $$1 !~ /^[0-9]+$$/ || start !~ /^[0-9]+$$/ { print check ": FAIL, unread line " NR " of the timing-check report"; unread = 1; exit } \
    $$1 + 0 < start + 0 { settling++; next } \
    $$2 ~ exempt { exempted++; next } \
    { other++; if (other <= 5) print check ": " $$4 " of " $$2 " (" $$3 ") violated at " $$1 " ps by " $$8 " ps" } \
    END { if (unread) exit 1; \
          printf "%s: %d timing-check violations before the clocks start at %d ps, %d after on instances matching %s, %d on others\n", check, settling, start, exempted, exempt, other; \
          exit (other > 0) }' $(1); \
  else echo "$(3): FAIL, no timing-check report $(1)"; false; fi
