CHECK_SDC ?= constraints/func.sdc
CHECK_TREE_DB ?= cts.odb
CHECK_CORNERS ?= ss ff tt
CHECK_LATENCY_PS ?= 350
CHECK_SKEW_PS ?= 80
CHECK_SLVT_PCT ?= 35
CHECK_REGFILE ?= u_regfile
CHECK_REGION ?= regfile
CHECK_REGION_CELLS ?= $(CHECK_REGFILE)
CHECK_REGION_GAP ?= 5
FOUR_STATE_STIMULUS ?= tests/cases/capture.stim.hex
COMBINER_MUTANT ?= tests/cases/combiner_partial_valid_stuck_1.patch
GATESIM_NETLIST ?= $(FLOW_BUILD)/synth.v
GATESIM_RUNS ?= test_mode

# The checks read what the flow left and build nothing, so a missing database fails them. Clocks are propagated
# on every database after placement.
check_clock_tree = $(if $(filter floorplan.odb scan.odb pdn.odb global.odb stitch.odb place.odb,$(CHECK_DB)),0,1)

# routed databases are timed with the flow's own extraction, the others with placement estimates
check_spef = $(if $(filter route.odb final.odb,$(1)),$(FLOW_BUILD)/$(basename $(1)).spef)
check_openroad = timeout 3600 openroad -exit -no_init -threads $(FLOW_THREADS)
check_tree_env = $(flow_env) CHECK_DB=$(CHECK_TREE_DB) CHECK_SPEF=$(call check_spef,$(CHECK_TREE_DB)) CHECK_SDC=$(CHECK_SDC) \
  CHECK_LATENCY_PS=$(CHECK_LATENCY_PS)
check_ports_env = $(flow_env) CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(call check_spef,$(CHECK_DB)) CHECK_CORNER=ss CHECK_SDC=$(CHECK_SDC) \
  CHECK_CLOCK_TREE=$(check_clock_tree) CHECK_REGFILE=$(CHECK_REGFILE)
check_region_env = $(flow_env) CHECK_DB=$(CHECK_DB) CHECK_REGION=$(CHECK_REGION) CHECK_REGION_GAP=$(CHECK_REGION_GAP)
scan_shift_runner = $(wildcard $(addprefix flow/checks/scan_shift.,py sh tcl))
scan_shift_interpreter = $(if $(filter %.py,$(scan_shift_runner)),python3,$(if $(filter %.sh,$(scan_shift_runner)),bash,$(check_openroad)))

.PHONY: own-checks own-checks-fault four-state four-state-fault clock-tree clock-tree-fault vt-share vt-share-fault \
  regfile-ports regfile-ports-fault regfile-region regfile-region-fault scan-shift scan-shift-fault \
  combiner-mutant combiner-mutant-fault gatesim-test-mode gatesim-test-mode-fault

own-checks: four-state clock-tree vt-share regfile-ports regfile-region scan-shift

own-checks-fault: four-state-fault clock-tree-fault vt-share-fault regfile-ports-fault regfile-region-fault scan-shift-fault

# no control output unknown after reset, in Icarus with four-state logic
four-state:
	flow/checks/four_state.sh $(FLOW_BUILD)/four_state +stimulus=$(FOUR_STATE_STIMULUS)

# The same run without a reset, which must fail on an unknown output.
four-state-fault:
	@if flow/checks/four_state.sh $(FLOW_BUILD)/four_state_fault +stimulus=$(FOUR_STATE_STIMULUS) +fault=no_reset; then \
	  echo "four-state passed a run without reset"; exit 1; \
	fi
	@grep -q "^FOUR-STATE FAIL unknown control output" $(FLOW_BUILD)/four_state_fault/four_state.log
	@echo "four-state failed without reset, as it must"

# insertion delay and skew at each corner, one session a corner
clock-tree:
	@mkdir -p $(FLOW_BUILD)/logs
	@failed=""; \
	for corner in $(CHECK_CORNERS); do \
	  rm -f $(FLOW_BUILD)/reports/clock_tree_$$corner.txt; \
	  $(check_tree_env) CHECK_SKEW_PS=$(CHECK_SKEW_PS) CHECK_CORNER=$$corner \
	    CHECK_REPORT=$(FLOW_BUILD)/reports/clock_tree_$$corner.txt \
	    $(check_openroad) flow/checks/clock_tree.tcl > $(FLOW_BUILD)/logs/clock_tree_$$corner.log 2>&1 \
	    || { failed="$$failed $$corner"; grep -E "ERROR|Error" $(FLOW_BUILD)/logs/clock_tree_$$corner.log; }; \
	  cat $(FLOW_BUILD)/reports/clock_tree_$$corner.txt 2> /dev/null; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-tree failed at:$$failed"; exit 1; fi

# The slow corner against a skew limit of 0 ps, which no tree meets.
clock-tree-fault:
	@mkdir -p $(FLOW_BUILD)/logs
	@rm -f $(FLOW_BUILD)/reports/clock_tree_fault.txt
	@if $(check_tree_env) CHECK_SKEW_PS=0 CHECK_CORNER=ss CHECK_REPORT=$(FLOW_BUILD)/reports/clock_tree_fault.txt \
	    $(check_openroad) flow/checks/clock_tree.tcl > $(FLOW_BUILD)/logs/clock_tree_fault.log 2>&1; then \
	  echo "clock-tree passed a skew limit of 0 ps"; exit 1; \
	fi
	@grep "^FAIL skew" $(FLOW_BUILD)/reports/clock_tree_fault.txt
	@echo "clock-tree failed on a skew limit of 0 ps, as it must"

# the share of SLVT cells; the floorplan's other targets are held by check-floorplan
vt-share:
	$(flow_env) CHECK_DB=$(CHECK_DB) CHECK_SLVT_PCT=$(CHECK_SLVT_PCT) $(check_openroad) flow/checks/vt_share.tcl

# The same count against a limit of 0%, which fails while any SLVT cell is placed.
vt-share-fault:
	@mkdir -p $(FLOW_BUILD)/logs
	@if $(flow_env) CHECK_DB=$(CHECK_DB) CHECK_SLVT_PCT=0 $(check_openroad) flow/checks/vt_share.tcl \
	    > $(FLOW_BUILD)/logs/vt_share_fault.log 2>&1; then \
	  echo "vt-share passed a limit of 0%"; exit 1; \
	fi
	@grep "^FAIL SLVT share" $(FLOW_BUILD)/logs/vt_share_fault.log
	@echo "vt-share failed on a limit of 0%, as it must"

# worst setup slack at the slow corner through each register file port
regfile-ports:
	@mkdir -p $(FLOW_BUILD)/logs
	@rm -f $(FLOW_BUILD)/reports/regfile_ports.txt
	@$(check_ports_env) CHECK_REPORT=$(FLOW_BUILD)/reports/regfile_ports.txt \
	  $(check_openroad) flow/checks/regfile_ports.tcl > $(FLOW_BUILD)/logs/regfile_ports.log 2>&1 \
	  || { grep -E "ERROR|Error" $(FLOW_BUILD)/logs/regfile_ports.log; cat $(FLOW_BUILD)/reports/regfile_ports.txt 2> /dev/null; exit 1; }
	@cat $(FLOW_BUILD)/reports/regfile_ports.txt

# The same summary for an instance that does not exist, whose ports can't be found.
regfile-ports-fault:
	@mkdir -p $(FLOW_BUILD)/logs
	@rm -f $(FLOW_BUILD)/reports/regfile_ports_fault.txt
	@if $(check_ports_env) CHECK_REGFILE=u_no_regfile CHECK_REPORT=$(FLOW_BUILD)/reports/regfile_ports_fault.txt \
	    $(check_openroad) flow/checks/regfile_ports.tcl > $(FLOW_BUILD)/logs/regfile_ports_fault.log 2>&1; then \
	  echo "regfile-ports passed without a register file"; exit 1; \
	fi
	@grep "FAIL no path found" $(FLOW_BUILD)/reports/regfile_ports_fault.txt
	@echo "regfile-ports failed without a register file, as it must"

# the register file's cells in their region, beside the lanes
regfile-region:
	$(check_region_env) CHECK_REGION_CELLS=$(CHECK_REGION_CELLS) $(check_openroad) flow/checks/regfile_region.tcl

# The SINR unit's cells against the same region, which they lie outside.
regfile-region-fault:
	@mkdir -p $(FLOW_BUILD)/logs
	@if $(check_region_env) CHECK_REGION_CELLS=u_sinr $(check_openroad) flow/checks/regfile_region.tcl \
	    > $(FLOW_BUILD)/logs/regfile_region_fault.log 2>&1; then \
	  echo "regfile-region passed the SINR unit's cells"; exit 1; \
	fi
	@grep "^FAIL every u_sinr cell in the region" $(FLOW_BUILD)/logs/regfile_region_fault.log
	@echo "regfile-region failed on the SINR unit's cells, as it must"

# scan shift through every chain, by its own runner
scan-shift:
	@if [ $(words $(scan_shift_runner)) -ne 1 ]; then \
	  echo "scan-shift: one runner flow/checks/scan_shift.py, .sh or .tcl expected, found '$(scan_shift_runner)'"; exit 1; \
	fi
	$(flow_env) CHECK_DB=$(CHECK_DB) $(scan_shift_interpreter) $(scan_shift_runner)

# Two flops of chain 7 with their scan inputs swapped, on a copy of the netlist. The runner exits 0 only when
# that chain fails and every other chain passes.
scan-shift-fault:
	$(flow_env) python3 flow/checks/scan_shift.py --fault

# The combiner with partial_valid stuck at 1 against the original, each driving its own covariance sets. The
# mutant's sets must match wherever a report can read them, for every reachable state.
combiner-mutant:
	flow/checks/combiner_mutant.sh $(FLOW_BUILD)/combiner_mutant $(COMBINER_MUTANT)

# partial_valid stuck at 0 drops every interference beat, which must give a counterexample.
combiner-mutant-fault:
	@if flow/checks/combiner_mutant.sh $(FLOW_BUILD)/combiner_mutant_fault tests/cases/combiner_partial_valid_stuck_0.patch; then \
	  echo "combiner-mutant proved partial_valid stuck at 0"; exit 1; \
	fi
	@ls $(FLOW_BUILD)/combiner_mutant_fault/combiner_mutant/engine_*/trace.vcd
	@echo "combiner-mutant gave a counterexample for partial_valid stuck at 0, as it must"

# the bench's test_mode runs on a netlist, with the kit's cell models
gatesim-test-mode:
	$(flow_env) flow/checks/gatesim_test_mode.sh $(FLOW_BUILD)/gatesim_test_mode $(GATESIM_NETLIST) $(GATESIM_RUNS)

# The same runs on a copy of the netlist whose reset synchronizer ignores test_mode, which must fail.
gatesim-test-mode-fault:
	@mkdir -p $(FLOW_BUILD)/gatesim_test_mode_fault
	@sed 's/^\(\s*\.A(\)test_mode)/\11'"'"'b0)/' $(GATESIM_NETLIST) > $(FLOW_BUILD)/gatesim_test_mode_fault/netlist.v
	@if cmp -s $(GATESIM_NETLIST) $(FLOW_BUILD)/gatesim_test_mode_fault/netlist.v; then \
	  echo "gatesim-test-mode-fault: no cell input on test_mode to cut in $(GATESIM_NETLIST)"; exit 1; \
	fi
	@if $(flow_env) flow/checks/gatesim_test_mode.sh $(FLOW_BUILD)/gatesim_test_mode_fault \
	    $(FLOW_BUILD)/gatesim_test_mode_fault/netlist.v test_mode; then \
	  echo "gatesim-test-mode passed a netlist without the test_mode bypass"; exit 1; \
	fi
	@echo "gatesim-test-mode failed without the test_mode bypass, as it must"
