# ----------------------------------------------------------------------------
# Makefile    Build flow of the dedup engine
# ----------------------------------------------------------------------------

DESIGN   := dedup_engine
THREADS  ?= 4
export THREADS

YOSYS    ?= yosys
OPENROAD ?= openroad -exit -no_init -threads $(THREADS)
SIGNOFF  ?= signoff
PYTHON_EXE ?= python3

RTL      := $(sort $(wildcard rtl/*.sv))
SETTINGS := flow/settings.tcl flow/load.tcl
SDC      := constraints/$(DESIGN).sdc

NETLIST   := build/synth/$(DESIGN).v
FLOORPLAN := build/floorplan/$(DESIGN).odb
GRID      := build/pdn/$(DESIGN).odb
SCAN      := build/scan/$(DESIGN).odb
GLOBAL    := build/place/global.odb
PLACED    := build/place/$(DESIGN).odb
CTS       := build/cts/$(DESIGN).odb
GROUTED   := build/route/global.odb
ROUTED    := build/route/$(DESIGN).odb
ECO       := build/eco/$(DESIGN).odb
ECO_ROUTE := build/eco_route/$(DESIGN).odb
ECO_TRIM  := build/eco_route/trim_swaps.txt
FINAL     := build/final/$(DESIGN).odb
GDS       := build/final/$(DESIGN).gds
TREE      := build/cts/tree.odb

.PHONY: all synth floorplan pdn scan global place cts global-route detail-route eco eco-route final gds
.PHONY: ci-flow check-floorplan early early-global clean FORCE
all: gds

synth:     $(NETLIST)
floorplan: $(FLOORPLAN)
pdn:       $(GRID)
scan:      $(SCAN)
global:    $(GLOBAL)
place:     $(PLACED)
cts:          $(CTS)
global-route: $(GROUTED)
detail-route: $(ROUTED)
eco:          $(ECO)
eco-route:    $(ECO_TRIM)
final:        $(FINAL)
gds:          $(GDS)

# ============================================================================
# Content stamps
# ============================================================================
# Each stage reruns when the hash of its inputs changes, not their dates. A
# stamp is rewritten only when its content differs, so make sees a new date
# on it exactly then.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

build/synth/inputs.sha256: $(RTL) flow/synth.tcl $(SETTINGS) FORCE
	$(stamp)
build/floorplan/inputs.sha256: $(NETLIST) flow/floorplan.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)
build/pdn/inputs.sha256: $(FLOORPLAN) flow/pdn.tcl $(SETTINGS) FORCE
	$(stamp)
build/scan/inputs.sha256: $(GRID) flow/scan.tcl $(SETTINGS) FORCE
	$(stamp)
build/place/global.sha256: $(SCAN) flow/global_place.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)
build/place/inputs.sha256: $(GLOBAL) flow/place.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)
build/cts/inputs.sha256: $(PLACED) flow/cts.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)
build/cts/hold.sha256: $(TREE) flow/hold.tcl flow/hold_ports.tcl flow/gate_view.tcl $(SETTINGS) $(SDC) constraints/shift.sdc FORCE
	$(stamp)
build/route/global.sha256: $(CTS) flow/global_route.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)
build/route/inputs.sha256: $(GROUTED) flow/detail_route.tcl flow/keepout.tcl flow/settings.tcl FORCE
	$(stamp)
build/eco/inputs.sha256: $(ROUTED) flow/eco.tcl flow/eco_clock.tcl flow/eco_hold.tcl flow/eco_check.tcl flow/eco_apply.tcl \
                         flow/edits.tcl flow/keepout.tcl flow/hold_twins.tcl flow/gate_view.tcl $(SETTINGS) $(SDC) constraints/shift.sdc FORCE
	$(stamp)
build/eco_route/inputs.sha256: $(ECO) flow/extract.tcl flow/eco_leaf.tcl flow/eco_delay.tcl flow/eco_route.tcl flow/edits.tcl flow/keepout.tcl \
                               $(SETTINGS) $(SDC) FORCE
	$(stamp)
build/eco_route/trim.sha256: $(ECO_ROUTE) flow/extract.tcl flow/eco_trim.tcl flow/edits.tcl flow/keepout.tcl $(SETTINGS) $(SDC) FORCE
	$(stamp)
build/final/inputs.sha256: $(ECO_ROUTE) $(ECO_TRIM) flow/finish.tcl flow/views.tcl flow/edits.tcl flow/keepout.tcl \
                           $(SETTINGS) $(SDC) FORCE
	$(stamp)
build/final/gds.sha256: $(FINAL) scripts/stream_gds.py FORCE
	$(stamp)

# ============================================================================
# Stages
# ============================================================================
# Routing of touched nets by command $(1), in up to four sessions: a session
# whose router stops on DRT-1231 lists the pin's net in $(2)_access.txt, and
# the next one starts again from the stage's input without that net's wires
define route_sessions
	@rm -f $(2)_access.txt
	@for attempt in 1 2 3 4; do \
	  log=$(dir $(2))route_session_$$attempt.log; \
	  echo "$(1) > $$log"; \
	  if $(1) > $$log 2>&1; then exit 0; fi; \
	  if [ $$attempt -eq 4 ] || ! grep -q "to be routed again in a new session" $$log; then tail -3 $$log; exit 1; fi; \
	done
endef

$(NETLIST): build/synth/inputs.sha256
	$(YOSYS) -c flow/synth.tcl -q -l build/synth/synth.log

$(FLOORPLAN): build/floorplan/inputs.sha256
	$(OPENROAD) flow/floorplan.tcl > build/floorplan/floorplan.log 2>&1 || { tail -3 build/floorplan/floorplan.log; exit 1; }

$(GRID): build/pdn/inputs.sha256
	$(OPENROAD) flow/pdn.tcl > build/pdn/pdn.log 2>&1 || { tail -3 build/pdn/pdn.log; exit 1; }

$(SCAN): build/scan/inputs.sha256
	$(OPENROAD) flow/scan.tcl > build/scan/scan.log 2>&1 || { tail -3 build/scan/scan.log; exit 1; }

$(GLOBAL): build/place/global.sha256
	$(OPENROAD) flow/global_place.tcl > build/place/global.log 2>&1 || { tail -3 build/place/global.log; exit 1; }

$(PLACED): build/place/inputs.sha256
	$(OPENROAD) flow/place.tcl > build/place/place.log 2>&1 || { tail -3 build/place/place.log; exit 1; }

$(TREE): build/cts/inputs.sha256
	$(OPENROAD) flow/cts.tcl > build/cts/cts.log 2>&1 || { tail -3 build/cts/cts.log; exit 1; }

$(CTS): build/cts/hold.sha256
	$(OPENROAD) flow/hold.tcl > build/cts/hold.log 2>&1 || { tail -3 build/cts/hold.log; exit 1; }
	HOLD_PORTS=inputs $(OPENROAD) flow/hold_ports.tcl > build/cts/hold_inputs.log 2>&1 || { tail -3 build/cts/hold_inputs.log; exit 1; }
	HOLD_PORTS=outputs $(OPENROAD) flow/hold_ports.tcl > build/cts/hold_outputs.log 2>&1 || { tail -3 build/cts/hold_outputs.log; exit 1; }

$(GROUTED): build/route/global.sha256
	$(OPENROAD) flow/global_route.tcl > build/route/global.log 2>&1 || { tail -3 build/route/global.log; exit 1; }

$(ROUTED): build/route/inputs.sha256
	$(OPENROAD) flow/detail_route.tcl > build/route/route.log 2>&1 || { tail -3 build/route/route.log; exit 1; }

$(ECO): build/eco/inputs.sha256
	$(OPENROAD) flow/eco.tcl > build/eco/eco.log 2>&1 || { tail -3 build/eco/eco.log; exit 1; }
	$(OPENROAD) flow/eco_clock.tcl > build/eco/eco_clock.log 2>&1 || { tail -3 build/eco/eco_clock.log; exit 1; }
	$(OPENROAD) flow/eco_hold.tcl > build/eco/eco_hold.log 2>&1 || { tail -3 build/eco/eco_hold.log; exit 1; }
	ECO_HOLD_MODE=shift $(OPENROAD) flow/eco_hold.tcl > build/eco/eco_hold_shift.log 2>&1 || { tail -3 build/eco/eco_hold_shift.log; exit 1; }
	$(OPENROAD) flow/eco_check.tcl > build/eco/eco_check.log 2>&1 || { tail -3 build/eco/eco_check.log; exit 1; }
	$(OPENROAD) flow/eco_apply.tcl > build/eco/eco_apply.log 2>&1 || { tail -3 build/eco/eco_apply.log; exit 1; }

# Routed repair that adds, resizes and moves cells: leaf drivers at TT,
# delay cells at FF, detailed routing of the touched nets, then Vt swaps for
# setup at SS on the new wires
$(ECO_ROUTE): build/eco_route/inputs.sha256
	EXTRACT_DB=$(ECO) EXTRACT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules EXTRACT_SPEF=build/eco_route/routed.spef \
	  $(OPENROAD) flow/extract.tcl > build/eco_route/extract.log 2>&1 || { tail -3 build/eco_route/extract.log; exit 1; }
	$(OPENROAD) flow/eco_leaf.tcl > build/eco_route/eco_leaf.log 2>&1 || { tail -3 build/eco_route/eco_leaf.log; exit 1; }
	$(OPENROAD) flow/eco_delay.tcl > build/eco_route/eco_delay.log 2>&1 || { tail -3 build/eco_route/eco_delay.log; exit 1; }
	$(call route_sessions,$(OPENROAD) flow/eco_route.tcl,build/eco_route/drc)

$(ECO_TRIM): build/eco_route/trim.sha256
	EXTRACT_DB=$(ECO_ROUTE) EXTRACT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules EXTRACT_SPEF=build/eco_route/trim.spef \
	  $(OPENROAD) flow/extract.tcl > build/eco_route/extract_trim.log 2>&1 || { tail -3 build/eco_route/extract_trim.log; exit 1; }
	$(OPENROAD) flow/eco_trim.tcl > build/eco_route/eco_trim.log 2>&1 || { tail -3 build/eco_route/eco_trim.log; exit 1; }

$(FINAL): build/final/inputs.sha256
	$(OPENROAD) flow/finish.tcl > build/final/finish.log 2>&1 || { tail -3 build/final/finish.log; exit 1; }
	$(OPENROAD) flow/views.tcl > build/final/views.log 2>&1 || { tail -3 build/final/views.log; exit 1; }

# The SRAMs have no layout in the kit and stay black boxes
KIT := $(FLOW_HOME)/platforms/asap7
$(GDS): build/final/gds.sha256
	$(PYTHON_EXE) scripts/stream_gds.py --def build/final/$(DESIGN).def --top $(DESIGN) \
	  --tech $(KIT)/KLayout/asap7.lyt \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	        $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_64x256.lef \
	  --gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
	        $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds \
	  --black-box fakeram_256x128 fakeram7_64x256 \
	  --out $@ > build/final/stream.log 2>&1 || { tail -3 build/final/stream.log; exit 1; }

# The README's layout picture, drawn from the final DEF
.PHONY: picture
picture: $(FINAL)
	$(PYTHON_EXE) scripts/layout_image.py build/final/$(DESIGN).def runs/route.png \
	  --lef $(KIT)/lef/asap7_tech_1x_201209.lef --lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  --lef $(KIT)/lef/fakeram_256x128.lef --lef $(KIT)/lef/fakeram7_64x256.lef

# ============================================================================
# Checks
# ============================================================================
# The continuous-integration run stops after global placement
ci-flow: $(GLOBAL)
	$(OPENROAD) flow/ci_check.tcl > build/place/ci_check.log 2>&1 || { tail -3 build/place/ci_check.log; exit 1; }
	CHECK_DB=$(GLOBAL) CHECK_GLOBAL=1 $(OPENROAD) scripts/check_floorplan.tcl > build/place/check_global.log 2>&1 || { tail -3 build/place/check_global.log; exit 1; }
	CHECK_DB=$(GLOBAL) $(OPENROAD) scripts/check_scan_enable.tcl > build/place/check_scan_enable.log 2>&1 || { tail -3 build/place/check_scan_enable.log; exit 1; }

check-floorplan: $(PLACED)
	CHECK_DB=$(PLACED) $(OPENROAD) scripts/check_floorplan.tcl > build/place/check_floorplan.log 2>&1 || { tail -3 build/place/check_floorplan.log; exit 1; }

early: $(PLACED)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACED)

# ============================================================================
# Kit update, ECO and hand-off
# ============================================================================
# Included ahead of the sign-off targets, whose prerequisites name the ECO's
# files
include $(sort $(wildcard mk/*.mk))

# ============================================================================
# Sign-off
# ============================================================================
# The full run and the project's own checks, from a clean checkout: the
# frozen design to GDS, then side by side its sign-off and own checks and
# the kit-update ECO from its final database, the ECO's sign-off and own
# checks, and the hand-off views of both. Each own check writes its log
# under build/ and fails on anything it cannot read or run. A failed step
# does not stop the others (make -k), and the target fails if any step did.
# SIGNOFF_FLAGS=--record records both sign-offs in runs/signoff.csv; a lock
# keeps the two from writing it at once.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 3
KIT_ECO_JOBS  ?= 4
SIGNOFF_STEPS := signoff-run scan-shift reset-check figures scan-enable wire-gaps \
                 signoff-eco-run scan-shift-eco figures-eco kit-eco-reports-all handoff wire-gaps-eco

.PHONY: signoff signoff-steps signoff-frozen signoff-eco signoff-run signoff-eco-run record \
        reset-check scan-shift scan-shift-eco figures figures-eco kit-eco-reports-all scan-enable \
        wire-gaps wire-gaps-eco
signoff: gds
	@if $(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(SIGNOFF_STEPS); then \
	  echo "make signoff: every step passed"; else echo "make signoff: a step failed"; exit 1; fi

# The frozen design's steps alone, and the ECO's
signoff-frozen: gds
	$(MAKE) --no-print-directory -k signoff-run scan-shift reset-check figures scan-enable
signoff-eco: $(KIT_ECO_GDS)
	$(MAKE) --no-print-directory -k signoff-eco-run scan-shift-eco figures-eco kit-eco-reports-all

# The ECO's reports are single-threaded sessions, run side by side
kit-eco-reports-all: $(KIT_ECO_GDS)
	$(MAKE) --no-print-directory -j$(KIT_ECO_JOBS) kit-eco-reports

signoff-run: $(GDS)
	@mkdir -p build
	flock build/record.lock $(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-eco-run: $(KIT_ECO_GDS)
	@mkdir -p build
	flock build/record.lock $(SIGNOFF) run signoff/$(DESIGN)_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

record: $(GDS)
	$(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) --record

reset-check:
	python3 scripts/reset_check.py

scan-shift: $(FINAL)
	python3 scripts/scan_shift.py $(FINAL)

scan-shift-eco: $(KIT_ECO_FINAL)
	python3 scripts/scan_shift.py $(KIT_ECO_FINAL) --work build/scan_shift/kit_eco

# Insertion delay, skew, SLVT share, utilization and outline, one corner a
# session, on the extracted parasitics of the final layout; for the ECO on
# the updated kit's views and extraction
figures: $(FINAL)
	FIGURES_SPEF=build/final/$(DESIGN).spef scripts/figures.sh $(FINAL)

# Setup at SS and hold at FF from scan_en in shift mode, on the final layout
scan-enable: $(FINAL)
	@mkdir -p build/scan_enable
	@failed=0; for corner in SS FF; do \
	  CHECK_DB=$(FINAL) CHECK_SPEF=build/final/$(DESIGN).spef CHECK_CORNER=$$corner \
	    $(OPENROAD) scripts/check_scan_enable.tcl > build/scan_enable/$$corner.log 2>&1 || failed=1; \
	  grep '^check: ' build/scan_enable/$$corner.log | sed "s/^/$$corner /"; \
	done; exit $$failed

# Wire widths and the gaps at wire ends on every shape of the routing
# layers (scripts/wire_gaps.py): the sign-off's deck reads a sample of the
# die and drops the gaps at wire ends that face a side
wire-gaps: $(GDS)
	@mkdir -p build/wire_gaps
	$(PYTHON_EXE) scripts/wire_gaps.py $(GDS) --top $(DESIGN) --tracks --report build/wire_gaps/frozen.txt

wire-gaps-eco: $(KIT_ECO_GDS)
	@mkdir -p build/wire_gaps
	$(PYTHON_EXE) scripts/wire_gaps.py $(KIT_ECO_GDS) --top $(DESIGN) --tracks --report build/wire_gaps/eco.txt

figures-eco: $(KIT_ECO_FINAL)
	FIGURES_DIR=build/figures_eco FIGURES_KIT=build/kit/lib FIGURES_SPEF=$(KIT_ECO)/final/$(DESIGN).spef \
	  scripts/figures.sh $(KIT_ECO_FINAL)

# Register load shares and SRAM enables on the power workload, by epoch
# phase, from a trace of the RTL bench
.PHONY: activity
activity:
	python3 scripts/activity.py --out build/activity --threads $(THREADS)

# ============================================================================
# Tests
# ============================================================================
UNIT_BENCHES := $(sort $(wildcard tests/unit/*_tb.sv))
VERILATOR    ?= verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP

.PHONY: model-tests unit function ci wire-gaps-test
model-tests:
	python3 -m pytest -q tests/test_model.py

# Each unit bench must end on BENCH PASS
unit:
	@mkdir -p build/unit
	@failed=0; for bench in $(UNIT_BENCHES); do \
	  name=$$(basename $$bench .sv); \
	  $(VERILATOR) --top-module $$name -Mdir build/unit/$$name $(RTL) tb/models/*.sv $$bench > build/unit/$$name.build.log 2>&1 \
	    || { echo "$$name: build failed"; failed=1; continue; }; \
	  timeout 600 build/unit/$$name/V$$name > build/unit/$$name.log 2>&1; \
	  if grep -q "^BENCH PASS" build/unit/$$name.log && ! grep -q "BENCH FAIL" build/unit/$$name.log; then \
	    echo "$$name: BENCH PASS"; else echo "$$name: BENCH FAIL"; failed=1; fi; \
	done; exit $$failed

function:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

early-global: $(GLOBAL)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(GLOBAL) -j $(THREADS) --out build/signoff/early

wire-gaps-test:
	python3 -m pytest -q tests/test_wire_gaps.py

ci: model-tests unit function ci-flow early-global kit-test wire-gaps-test


clean:
	rm -rf build/synth build/floorplan build/pdn build/scan build/place build/cts build/route build/eco build/eco_route build/final

FORCE:
