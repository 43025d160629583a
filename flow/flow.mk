FLOW_BUILD ?= build/flow
FLOW_DESIGN ?= design.json
FLOW_SOURCES ?= $(patsubst %/,%,$(dir $(FLOW_DESIGN)))
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
# threads, pinned so that runs repeat
FLOW_THREADS := 8
ENTRIES ?= 24

# settings by stage
FLOW_MACRO_HALO ?= 2.16
# Placement regions beside the register file's (floorplan.tcl). Plan rr-3a put the lanes' cells 0.06 um from
# the register file's region and gave 302.7 to 326.6 ps of insertion at SS at the tree stage (pp-3), where
# the plan of release 1.1 gave 318.9 to 345.2 ps (pp-0).
FLOW_PLAN ?= rr-3a
FLOW_SDC ?= flow/flow.sdc
FLOW_PLACE_DENSITY ?= 0.60
FLOW_HOLD_MARGIN ?= 10
# Setup is repaired this far over the period at placement and after the tree, on placement parasitics. In full-5
# the worst setup slack went from -23.6 ps after the tree to -72.6 ps on the first global route's parasitics.
FLOW_SETUP_MARGIN ?= 40
FLOW_ECO_PASSES ?= 3
# After the ECO, cells on paths within this margin of the period take their SLVT flavour in place, with no
# routing (swap stage). On full-9's ECO database, a trial at 15 ps took setup at SS from -11.2 to +15.1 ps
# with 55 swaps; at 20 ps the stage made 172 swaps and read +20.2 ps, and the sign-off +19.6 ps (full-9s),
# hold unchanged at both corners.
FLOW_SWAP_MARGIN ?= 20
# Clock leaf nets whose slowest sink reads more than this slew at SS on the flow's extraction are split in each
# ECO pass. On full-6's final database the flow's SS figure was 64.8 ps where the sign-off read 63.0 ps at TT,
# against its 60 ps limit.
FLOW_CLOCK_SLEW_LIMIT ?= 55
# The global router keeps more of M2 and M3 back for pin access than the platform's 0.25. At 0.25 the routes
# used 49% of M2 and 47% of M3 and none overflowed.
FLOW_LAYER_ADJUSTMENT ?= M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.25 M7 0.25

# targets that check_floorplan holds the layout to
CHECK_UTILIZATION ?= 52
CHECK_ASPECT ?= 1.5
CHECK_HALO ?= $(FLOW_MACRO_HALO)
CHECK_CHANNEL ?= 10
CHECK_SIGNAL_LAYERS ?= M1 M7
CHECK_SUPPLY_LAYERS ?= M8 M9
CHECK_CHAINS ?= 16

flow_top = $(shell jq -r .top $(FLOW_DESIGN))
flow_files = $(addprefix $(FLOW_SOURCES)/,$(shell jq -r '.files[]' $(FLOW_DESIGN)))
flow_includes = $(addprefix $(FLOW_SOURCES)/,$(shell jq -r '.inc[]' $(FLOW_DESIGN)))
flow_period_ps = $(shell jq '.clocks[0].period_ns * 1000 | round' $(FLOW_DESIGN))
flow_libs = $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach flavor,LVT SLVT,$(foreach corner,SS FF,\
  $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_$(corner)_nldm_2*.lib*))))

flow_env = FLOW_BUILD=$(FLOW_BUILD) FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_TOP=$(flow_top) FLOW_PLAN=$(FLOW_PLAN) \
  FLOW_MACRO_HALO=$(FLOW_MACRO_HALO) FLOW_SDC=$(FLOW_SDC) FLOW_PLACE_DENSITY=$(FLOW_PLACE_DENSITY) \
  FLOW_HOLD_MARGIN=$(FLOW_HOLD_MARGIN) FLOW_SETUP_MARGIN=$(FLOW_SETUP_MARGIN) FLOW_LAYER_ADJUSTMENT="$(FLOW_LAYER_ADJUSTMENT)"
flow_openroad = openroad -exit -no_init -threads $(FLOW_THREADS)

# A stage's hash file holds the settings and the content hashes of its inputs, and is rewritten only when
# they change. Every stage's settings include FLOW_THREADS: runs are shown to repeat only at a fixed thread
# count, so a database made at another count is never reused. Each stage depends on its hash file alone, so make redoes it on content and not on timestamps.
define flow_hash
@mkdir -p $(@D)
@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# A stage's log and runtime. A stage that fails leaves no checkpoint.
define flow_run
@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
@echo "$(1): $(FLOW_BUILD)/logs/$(1).log"
@start=$$(date +%s); \
if $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
  echo "$(1) $$(( $$(date +%s) - start )) s" > $(FLOW_BUILD)/reports/$(1)_runtime.txt; \
else \
  tail -n 40 $(FLOW_BUILD)/logs/$(1).log; rm -f $@; echo "$(1) failed"; exit 1; \
fi
endef

.PHONY: synth floorplan scan pdn global stitch place cts groute route eco swap final gds check-floorplan check-floorplan-fault \
  flow-ci signoff signoff-checks unit-picture swap-fault

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
pdn: $(FLOW_BUILD)/pdn.odb
global: $(FLOW_BUILD)/global.odb
stitch: $(FLOW_BUILD)/stitch.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
groute: $(FLOW_BUILD)/groute.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
swap: $(FLOW_BUILD)/swap.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# The flow through global placement and its layout check. The starting utilization is a listed miss (signoff/pending),
# so here the check must fail on it and on nothing else; should it pass, the list is out of date and this fails too.
CHECK_FLOORPLAN_MISSES ?= starting utilization

flow-ci: global
	@mkdir -p $(FLOW_BUILD)/logs
	@log=$(FLOW_BUILD)/logs/check_floorplan_ci.log; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=global.odb > $$log 2>&1; status=$$?; \
	cat $$log; \
	listed=$$(grep -c '^FAIL $(CHECK_FLOORPLAN_MISSES)' $$log); \
	unexpected=$$(grep '^FAIL' $$log | grep -v '^FAIL $(CHECK_FLOORPLAN_MISSES)'); \
	if [ -n "$$unexpected" ]; then echo "check_floorplan failed beyond its listed miss"; exit 1; fi; \
	if [ $$listed -eq 0 ]; then echo "check_floorplan: the listed miss '$(CHECK_FLOORPLAN_MISSES)' did not fail"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q "check_floorplan: $$listed failed" $$log; then \
	  echo "check_floorplan did not end on its listed miss alone"; exit 1; fi; \
	echo "check_floorplan: every judgement passed but the listed miss '$(CHECK_FLOORPLAN_MISSES)'"

$(FLOW_BUILD)/lib.sha: flow-force
	$(call flow_hash,$(flow_libs))

# The combinational libraries of the slow LVT corner also go to abc as one file. Yosys merges several into a
# cached file under /tmp, which in this flow came out without buffers or inverters and crashed abc.
$(FLOW_BUILD)/lib/libraries: $(FLOW_BUILD)/lib.sha
	@mkdir -p $(@D)
	@for lib in $(flow_libs); do zcat -f $$lib > $(@D)/$$(basename $$lib .gz); done
	@sed -n '1,/^  cell (/p' $(@D)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib | sed '$$d' > $(@D)/asap7sc7p5t_LVT_SS_merged.lib
	@for group in AO INVBUF OA SIMPLE; do \
	  sed -n '/^  cell (/,$$p' $(@D)/asap7sc7p5t_$${group}_LVT_SS_nldm_2*.lib | sed '$$d' >> $(@D)/asap7sc7p5t_LVT_SS_merged.lib; \
	done
	@echo '}' >> $(@D)/asap7sc7p5t_LVT_SS_merged.lib
	@touch $@

$(FLOW_BUILD)/synth.sha: flow-force $(FLOW_BUILD)/lib/libraries
	$(call flow_hash,$(FLOW_DESIGN) $(flow_files) $(wildcard $(addsuffix /*.svh,$(flow_includes))) flow/scripts/synth.tcl flow/scripts/abc.script $(FLOW_BUILD)/lib.sha,ENTRIES=$(ENTRIES) FLOW_THREADS=$(FLOW_THREADS))

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.sha
	$(call flow_run,synth,$(flow_env) FLOW_FILES="$(flow_files)" FLOW_INCLUDES="$(flow_includes)" FLOW_ENTRIES=$(ENTRIES) \
	  FLOW_PERIOD_PS=$(flow_period_ps) yosys -c flow/scripts/synth.tcl)
	@cat $(FLOW_BUILD)/reports/synth_cells.txt

$(FLOW_BUILD)/floorplan.sha: flow-force $(FLOW_BUILD)/synth.v
	$(call flow_hash,$(FLOW_BUILD)/synth.v flow/scripts/floorplan.tcl flow/scripts/libraries.tcl \
	  flow/scripts/clock_estimate.tcl,FLOW_MACRO_HALO=$(FLOW_MACRO_HALO) FLOW_PLAN=$(FLOW_PLAN) FLOW_THREADS=$(FLOW_THREADS))

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.sha
	$(call flow_run,floorplan,$(flow_env) $(flow_openroad) flow/scripts/floorplan.tcl)
	$(call flow_run,clock_estimate,$(flow_env) $(flow_openroad) flow/scripts/clock_estimate.tcl)
	@cat $(FLOW_BUILD)/reports/floorplan.txt $(FLOW_BUILD)/reports/clock_estimate.txt

$(FLOW_BUILD)/scan.sha: flow-force $(FLOW_BUILD)/floorplan.odb
	$(call flow_hash,$(FLOW_BUILD)/floorplan.odb flow/scripts/scan.tcl,FLOW_THREADS=$(FLOW_THREADS))

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/scan.sha
	$(call flow_run,scan,$(flow_env) $(flow_openroad) flow/scripts/scan.tcl)

$(FLOW_BUILD)/pdn.sha: flow-force $(FLOW_BUILD)/scan.odb
	$(call flow_hash,$(FLOW_BUILD)/scan.odb flow/scripts/pdn.tcl,FLOW_MACRO_HALO=$(FLOW_MACRO_HALO) FLOW_THREADS=$(FLOW_THREADS))

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.sha
	$(call flow_run,pdn,$(flow_env) $(flow_openroad) flow/scripts/pdn.tcl)

$(FLOW_BUILD)/global.sha: flow-force $(FLOW_BUILD)/pdn.odb
	$(call flow_hash,$(FLOW_BUILD)/pdn.odb flow/scripts/global.tcl flow/scripts/libraries.tcl \
	  $(FLOW_SDC) constraints/func.sdc /opt/signoff/sdc.tcl,FLOW_PLACE_DENSITY=$(FLOW_PLACE_DENSITY) FLOW_THREADS=$(FLOW_THREADS))

$(FLOW_BUILD)/global.odb: $(FLOW_BUILD)/global.sha
	$(call flow_run,global,$(flow_env) $(flow_openroad) flow/scripts/global.tcl)

$(FLOW_BUILD)/stitch.sha: flow-force $(FLOW_BUILD)/global.odb
	$(call flow_hash,$(FLOW_BUILD)/global.odb flow/scripts/stitch.tcl,FLOW_THREADS=$(FLOW_THREADS))

$(FLOW_BUILD)/stitch.odb: $(FLOW_BUILD)/stitch.sha
	$(call flow_run,stitch,$(flow_env) $(flow_openroad) flow/scripts/stitch.tcl)

$(FLOW_BUILD)/place.sha: flow-force $(FLOW_BUILD)/stitch.odb
	$(call flow_hash,$(FLOW_BUILD)/stitch.odb flow/scripts/place.tcl flow/scripts/legalize.tcl flow/scripts/libraries.tcl flow/scripts/picture.py flow/scripts/cell_report.tcl \
	  $(FLOW_SDC) constraints/func.sdc /opt/signoff/sdc.tcl,FLOW_SETUP_MARGIN=$(FLOW_SETUP_MARGIN) FLOW_THREADS=$(FLOW_THREADS))

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.sha
	$(call flow_run,place,$(flow_env) $(flow_openroad) flow/scripts/place.tcl)
	$(call flow_run,picture,FLOW_PLATFORM=$(FLOW_PLATFORM) klayout -zz -rd source=$(FLOW_BUILD)/place.def \
	  -rd image=$(FLOW_BUILD)/reports/place.png -r flow/scripts/picture.py)
	@head -n 30 $(FLOW_BUILD)/reports/place.txt

flow_timing_inputs = flow/scripts/libraries.tcl flow/scripts/cell_report.tcl $(FLOW_SDC) constraints/func.sdc /opt/signoff/sdc.tcl

$(FLOW_BUILD)/cts.sha: flow-force $(FLOW_BUILD)/place.odb
	$(call flow_hash,$(FLOW_BUILD)/place.odb flow/scripts/cts.tcl flow/scripts/legalize.tcl flow/scripts/latency.tcl flow/scripts/balance.tcl flow/scripts/leaves.tcl \
	  $(flow_timing_inputs),FLOW_MACRO_HALO=$(FLOW_MACRO_HALO) FLOW_HOLD_MARGIN=$(FLOW_HOLD_MARGIN) FLOW_SETUP_MARGIN=$(FLOW_SETUP_MARGIN) \
	  FLOW_THREADS=$(FLOW_THREADS))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.sha
	$(call flow_run,cts,$(flow_env) $(flow_openroad) flow/scripts/cts.tcl)
	@head -n 12 $(FLOW_BUILD)/reports/cts.txt

$(FLOW_BUILD)/groute.sha: flow-force $(FLOW_BUILD)/cts.odb
	$(call flow_hash,$(FLOW_BUILD)/cts.odb flow/scripts/groute.tcl flow/scripts/legalize.tcl $(flow_timing_inputs), \
	  FLOW_LAYER_ADJUSTMENT="$(FLOW_LAYER_ADJUSTMENT)" FLOW_HOLD_MARGIN=$(FLOW_HOLD_MARGIN) FLOW_THREADS=$(FLOW_THREADS))

# A global route that overflows stops the flow here, ahead of detailed routing.
$(FLOW_BUILD)/groute.odb: $(FLOW_BUILD)/groute.sha
	$(call flow_run,groute,$(flow_env) $(flow_openroad) flow/scripts/groute.tcl)
	@grep -E "^(Total|setup|hold|repair)" $(FLOW_BUILD)/reports/groute.txt

$(FLOW_BUILD)/route.sha: flow-force $(FLOW_BUILD)/groute.odb
	$(call flow_hash,$(FLOW_BUILD)/groute.odb flow/scripts/route.tcl,FLOW_THREADS=$(FLOW_THREADS))

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.sha
	$(call flow_run,route,$(flow_env) $(flow_openroad) flow/scripts/route.tcl)
	@head -n 2 $(FLOW_BUILD)/reports/route.txt

$(FLOW_BUILD)/eco.sha: flow-force $(FLOW_BUILD)/route.odb
	$(call flow_hash,$(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.spef flow/scripts/eco.sh flow/scripts/eco.tcl \
	  flow/scripts/spef.tcl flow/scripts/legalize.tcl flow/scripts/leaves.tcl flow/scripts/footprint.tcl $(flow_timing_inputs), \
	  FLOW_LAYER_ADJUSTMENT="$(FLOW_LAYER_ADJUSTMENT)" FLOW_HOLD_MARGIN=$(FLOW_HOLD_MARGIN) FLOW_ECO_PASSES=$(FLOW_ECO_PASSES) \
	  FLOW_THREADS=$(FLOW_THREADS) FLOW_CLOCK_SLEW_LIMIT=$(FLOW_CLOCK_SLEW_LIMIT))

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.sha
	$(call flow_run,eco,$(flow_env) FLOW_ECO_PASSES=$(FLOW_ECO_PASSES) FLOW_THREADS=$(FLOW_THREADS) \
	  FLOW_CLOCK_SLEW_LIMIT=$(FLOW_CLOCK_SLEW_LIMIT) flow/scripts/eco.sh)
	@cat $(FLOW_BUILD)/reports/eco.txt

# threshold swaps in place on the ECO's database, routing nothing: one session chooses them, another makes them
$(FLOW_BUILD)/swap.sha: flow-force $(FLOW_BUILD)/eco.odb
	$(call flow_hash,$(FLOW_BUILD)/eco.odb flow/scripts/swap.tcl flow/scripts/swap_apply.tcl flow/scripts/footprint.tcl \
	  flow/scripts/spef.tcl $(flow_timing_inputs),FLOW_SWAP_MARGIN=$(FLOW_SWAP_MARGIN) FLOW_HOLD_MARGIN=$(FLOW_HOLD_MARGIN) \
	  FLOW_LAYER_ADJUSTMENT="$(FLOW_LAYER_ADJUSTMENT)" FLOW_THREADS=$(FLOW_THREADS))

$(FLOW_BUILD)/swap.odb: $(FLOW_BUILD)/swap.sha
	$(call flow_run,swap,$(flow_env) FLOW_SWAP_MARGIN=$(FLOW_SWAP_MARGIN) $(flow_openroad) flow/scripts/swap.tcl)
	$(call flow_run,swap_apply,$(flow_env) $(flow_openroad) flow/scripts/swap_apply.tcl)
	@head -n 4 $(FLOW_BUILD)/reports/swap.txt

# The swap stage's own check on two bad inputs, a swap to a wider master and a net whose wires were taken off:
# each must be refused, and no database written.
swap-fault: $(FLOW_BUILD)/swap.odb
	@mkdir -p $(FLOW_BUILD)/swap_fault/reports $(FLOW_BUILD)/swap_fault/logs
	@for file in eco.odb lib swap.spef swap_list.txt; do ln -sfn $(abspath $(FLOW_BUILD))/$$file $(FLOW_BUILD)/swap_fault/$$file; done
	@for fault in footprint wire; do \
	  rm -f $(FLOW_BUILD)/swap_fault/swap.odb; \
	  if $(flow_env) FLOW_BUILD=$(FLOW_BUILD)/swap_fault FLOW_SWAP_FAULT=$$fault \
	      $(flow_openroad) flow/scripts/swap_apply.tcl > $(FLOW_BUILD)/swap_fault/logs/swap_$$fault.log 2>&1; then \
	    echo "the swap stage passed the $$fault fault"; exit 1; \
	  fi; \
	  grep -A 1 "^SWAP REFUSED" $(FLOW_BUILD)/swap_fault/logs/swap_$$fault.log || exit 1; \
	  test ! -e $(FLOW_BUILD)/swap_fault/swap.odb || exit 1; \
	  echo "the swap stage refused the $$fault fault, as it must"; \
	done

$(FLOW_BUILD)/final.sha: flow-force $(FLOW_BUILD)/swap.odb
	$(call flow_hash,$(FLOW_BUILD)/swap.odb flow/scripts/final.tcl flow/scripts/latency.tcl flow/scripts/spef.tcl $(flow_timing_inputs),FLOW_THREADS=$(FLOW_THREADS))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.sha
	$(call flow_run,final,$(flow_env) $(flow_openroad) flow/scripts/final.tcl)
	@head -n 6 $(FLOW_BUILD)/reports/final.txt

$(FLOW_BUILD)/gds.sha: flow-force $(FLOW_BUILD)/final.odb
	$(call flow_hash,$(FLOW_BUILD)/final.def flow/scripts/gds.py $(wildcard $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_*L_220121a.gds),FLOW_THREADS=$(FLOW_THREADS))

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.sha
	$(call flow_run,gds,FLOW_PLATFORM=$(FLOW_PLATFORM) FLOW_TOP=$(flow_top) klayout -zz -rd source=$(FLOW_BUILD)/final.def \
	  -rd target=$@ -r flow/scripts/gds.py)

# cells coloured by unit, from the final DEF or another (UNIT_PICTURE_DEF=place.def)
UNIT_PICTURE_DEF ?= final.def

unit-picture: $(FLOW_BUILD)/$(UNIT_PICTURE_DEF)
	@rm -f $(FLOW_BUILD)/reports/units.png
	$(call flow_run,unit_picture,FLOW_PLATFORM=$(FLOW_PLATFORM) klayout -zz -rd source=$< \
	  -rd image=$(FLOW_BUILD)/reports/units.png -r flow/scripts/unit_picture.py)
	@cat $(FLOW_BUILD)/logs/unit_picture.log

# hand-off views of the macro, from the final database, in build/handoff beside the flow's folder
HANDOFF_BUILD ?= $(patsubst %/,%,$(dir $(FLOW_BUILD)))/handoff
HANDOFF_THREADS ?= 2
HANDOFF_TOLERANCE_PS ?= 2
HANDOFF_TOLERANCE_PCT ?= 1
handoff_env = $(flow_env) HANDOFF_BUILD=$(HANDOFF_BUILD)
handoff_openroad = openroad -exit -no_init -threads $(HANDOFF_THREADS)
handoff_scripts = flow/scripts/handoff_lef.tcl flow/scripts/handoff_pins.tcl flow/scripts/handoff_liberty.tcl \
  flow/scripts/handoff_netlist.tcl flow/scripts/handoff_sdc.tcl flow/scripts/libraries_corner.tcl

.PHONY: handoff handoff-check handoff-check-fault macro-views

handoff: $(HANDOFF_BUILD)/views.sha256

$(FLOW_BUILD)/handoff.sha: flow-force $(FLOW_BUILD)/final.gds
	$(call flow_hash,$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final_read.spef \
	  $(handoff_scripts) constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl $(FLOW_BUILD)/lib.sha,HANDOFF_BUILD=$(HANDOFF_BUILD) FLOW_THREADS=$(FLOW_THREADS) HANDOFF_THREADS=$(HANDOFF_THREADS))

# Each timing model is written in a session that loads its own corner alone.
$(HANDOFF_BUILD)/views.sha256: $(FLOW_BUILD)/handoff.sha
	@mkdir -p $(HANDOFF_BUILD)
	$(call flow_run,handoff_lef,$(handoff_env) $(handoff_openroad) flow/scripts/handoff_lef.tcl)
	$(call flow_run,handoff_pins,$(handoff_env) $(handoff_openroad) flow/scripts/handoff_pins.tcl)
	$(call flow_run,handoff_liberty_ss,$(handoff_env) FLOW_CORNERS=ss $(handoff_openroad) flow/scripts/handoff_liberty.tcl)
	$(call flow_run,handoff_liberty_ff,$(handoff_env) FLOW_CORNERS=ff $(handoff_openroad) flow/scripts/handoff_liberty.tcl)
	$(call flow_run,handoff_netlist,$(handoff_env) $(handoff_openroad) flow/scripts/handoff_netlist.tcl)
	$(call flow_run,handoff_sdc_func,$(handoff_env) FLOW_CORNERS="ss ff" HANDOFF_MODE=func $(handoff_openroad) flow/scripts/handoff_sdc.tcl)
	$(call flow_run,handoff_sdc_shift,$(handoff_env) FLOW_CORNERS="ss ff" HANDOFF_MODE=shift $(handoff_openroad) flow/scripts/handoff_sdc.tcl)
	@cp $(FLOW_BUILD)/final.gds $(HANDOFF_BUILD)/$(flow_top).gds
	@cp $(FLOW_BUILD)/final.v $(HANDOFF_BUILD)/$(flow_top).v
	@cp $(FLOW_BUILD)/final_read.spef $(HANDOFF_BUILD)/$(flow_top).spef
	@cd $(HANDOFF_BUILD) && sha256sum $(addprefix $(flow_top),.gds .lef _ss.lib _ff.lib .v _pg.v .spef _func.sdc _shift.sdc _pins.txt) > $(@F)
	@cat $@

# the committed LEF and Liberty, taken from the views just built
macro-views: $(HANDOFF_BUILD)/views.sha256
	@mkdir -p macro
	cp $(addprefix $(HANDOFF_BUILD)/$(flow_top),.lef _ss.lib _ff.lib) macro/

# The views read back at each corner: OpenROAD reads the LEF and the corner's Liberty, and times ports of the
# model in a netlist of its own against the same ports of the final database with its extraction.
HANDOFF_CHECK_VIEWS ?= $(HANDOFF_BUILD)
handoff_check_env = $(handoff_env) CHECK_VIEWS=$(HANDOFF_CHECK_VIEWS) CHECK_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
  CHECK_TOLERANCE_PCT=$(HANDOFF_TOLERANCE_PCT)

handoff-check:
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/handoff_check
	@failed=""; \
	for corner in ss ff; do \
	  figures=$(FLOW_BUILD)/handoff_check/block_$$corner.txt; \
	  report=$(FLOW_BUILD)/handoff_check/views_$$corner.txt; \
	  rm -f $$figures $$report; \
	  $(handoff_check_env) FLOW_CORNERS=$$corner CHECK_SIDE=block CHECK_FIGURES=$$figures \
	    $(handoff_openroad) flow/checks/handoff.tcl > $(FLOW_BUILD)/logs/handoff_block_$$corner.log 2>&1 \
	    || { failed="$$failed $$corner"; grep -E "ERROR|Error" $(FLOW_BUILD)/logs/handoff_block_$$corner.log; continue; }; \
	  $(handoff_check_env) FLOW_CORNERS=$$corner CHECK_SIDE=model CHECK_FIGURES=$$figures CHECK_REPORT=$$report \
	    $(handoff_openroad) flow/checks/handoff.tcl > $(FLOW_BUILD)/logs/handoff_model_$$corner.log 2>&1 \
	    || { failed="$$failed $$corner"; grep -E "ERROR|Error" $(FLOW_BUILD)/logs/handoff_model_$$corner.log; }; \
	  cat $$report 2> /dev/null; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check failed at:$$failed"; exit 1; fi

# The same check on a copy of the views whose slow model has every delay and constraint 10% high.
handoff-check-fault:
	@rm -rf $(FLOW_BUILD)/handoff_fault && mkdir -p $(FLOW_BUILD)/handoff_fault
	@cp $(addprefix $(HANDOFF_BUILD)/$(flow_top),.lef _ff.lib) $(FLOW_BUILD)/handoff_fault/
	@perl -pe 's/(-?\d+\.\d+)/sprintf("%.5f", $$1 * 1.1)/ge if /^\s*values\(/' $(HANDOFF_BUILD)/$(flow_top)_ss.lib \
	  > $(FLOW_BUILD)/handoff_fault/$(flow_top)_ss.lib
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_VIEWS=$(FLOW_BUILD)/handoff_fault; then \
	  echo "handoff-check passed a tampered slow model"; exit 1; \
	fi
	@grep -q "^FAIL SS" $(FLOW_BUILD)/handoff_check/views_ss.txt
	@echo "handoff-check failed on a tampered slow model, as it must"

# The whole flow to GDS, then sign-off in both modes at every corner, the project's own checks and the hand-off
# check. The hand-off views are built first, because the sign-off compares the committed LEF and Liberty with
# them. Every part runs whatever the others gave, and the target fails at the end with the list of those that
# failed. It takes hours and stays out of ci.
signoff: $(FLOW_BUILD)/final.gds handoff
	@$(MAKE) --no-print-directory signoff-checks

SIGNOFF_OWN_CHECKS ?= four-state clock-tree vt-share regfile-ports regfile-region scan-shift handoff-check check-floorplan

signoff-checks:
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out build/signoff/full || failed="$$failed signoff"; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check CHECK_DB=final.odb CHECK_TREE_DB=final.odb || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; \
	echo "make signoff: the sign-off and every own check passed"

check_env = CHECK_UTILIZATION=$(CHECK_UTILIZATION) CHECK_ASPECT=$(CHECK_ASPECT) CHECK_HALO=$(CHECK_HALO) \
  CHECK_CHANNEL=$(CHECK_CHANNEL) CHECK_SIGNAL_LAYERS="$(CHECK_SIGNAL_LAYERS)" \
  CHECK_SUPPLY_LAYERS="$(CHECK_SUPPLY_LAYERS)" CHECK_CHAINS=$(CHECK_CHAINS)

CHECK_DB ?= place.odb

check-floorplan: $(FLOW_BUILD)/$(CHECK_DB)
	$(flow_env) $(check_env) CHECK_DB=$(CHECK_DB) openroad -exit -no_init flow/check_floorplan.tcl

# The same check against a utilization of 60%, which must fail.
check-floorplan-fault: $(FLOW_BUILD)/$(CHECK_DB)
	@if $(MAKE) --no-print-directory check-floorplan CHECK_UTILIZATION=60; then \
	  echo "check_floorplan passed a wrong utilization"; exit 1; \
	else \
	  echo "check_floorplan failed on a wrong utilization, as it must"; \
	fi

flow-force:

-include flow/checks.mk
