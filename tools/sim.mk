# =============================================================================
# sim.mk : scan shift and four-state reset simulations
# =============================================================================

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

SIM_DIR     = $(BUILD)/sim
SIM_THREADS ?= 4
SIM         = poppy sim -nospecify --threads $(SIM_THREADS)

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The platform has models of the RVT cells only, with empty ones for the tap,
# filler and decap cells of a routed netlist. The LVT and SLVT cells are
# copies under their own names, and the shared primitives are kept once. Flop
# outputs get 20 ps, so that a flop behind a clock gate or clock buffer, whose
# edge arrives a step later, still takes its neighbour's old value.
STDCELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
STDCELL_RVT = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
                SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101,$(STDCELL_DIR)/asap7sc7p5t_$(group).v) \
              $(STDCELL_DIR)/empty.v
SIM_CELLS   = $(SIM_DIR)/cells/asap7_cells.v
SIM_MACROS  = models/fakeram_256x64.v models/fakeram_256x128.v

$(SIM_CELLS): $(STDCELL_RVT) tools/sim.mk
	mkdir -p $(@D)
	sed -n '/^primitive/,/^endprimitive/p' $(STDCELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $@.new
	sed -e '/^primitive/,/^endprimitive/d' \
	  -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.02 (\2, \3);/' \
	  $(STDCELL_RVT) > $(@D)/rvt.v
	for flavour in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(@D)/rvt.v >> $@.new; \
	done
	mv $@.new $@

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

# SCAN_NETLIST names another stitched netlist, such as the routed one.
# SCAN_SPARES names the spare table of a layout with spare cells, whose
# unused flops stand outside the chains, and SCAN_SPARES_USED those in use.
SCAN_NETLIST ?= $(BUILD)/layout/placed.v
SCAN_SPARE_ARGS = $(if $(SCAN_SPARES),--spares $(SCAN_SPARES)) \
                  $(if $(SCAN_SPARES_USED),--used $(SCAN_SPARES_USED))
SCAN_DIR      = $(SIM_DIR)/scan
SCAN_BENCH    = tests/scan/scan_shift_tb.sv

# The flow writes each netlist beside its database
$(BUILD)/layout/%.v: $(BUILD)/layout/%.odb ;

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST) $(SIM_CELLS)
	mkdir -p $(SCAN_DIR)
	python3 tests/scan/scan_chains.py count $(SCAN_NETLIST) $(SCAN_SPARE_ARGS) > $(SCAN_DIR)/flops.args
	$(SIM) --top scan_shift_tb $(SCAN_BENCH) $(SCAN_NETLIST) $(SIM_CELLS) $(SIM_MACROS) \
	  $$(cat $(SCAN_DIR)/flops.args) > $(SCAN_DIR)/scan_shift.log 2>&1; \
	  status=$$?; sed -n '/^chain  clock/,$$p' $(SCAN_DIR)/scan_shift.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SCAN_DIR)/scan_shift.log)" = "SCAN PASS" ]

# The same bench must fail on a copy of the netlist with chain 3 cut in
# the middle
.PHONY: scan-shift-selftest
scan-shift-selftest: $(SCAN_NETLIST) $(SIM_CELLS)
	mkdir -p $(SCAN_DIR)
	python3 tests/scan/scan_chains.py count $(SCAN_NETLIST) > $(SCAN_DIR)/flops.args
	python3 tests/scan/scan_chains.py break $(SCAN_NETLIST) $(SCAN_DIR)/broken.v --chain 3
	if $(SIM) --top scan_shift_tb $(SCAN_BENCH) $(SCAN_DIR)/broken.v $(SIM_CELLS) $(SIM_MACROS) \
	  $$(cat $(SCAN_DIR)/flops.args) > $(SCAN_DIR)/selftest.log 2>&1; then \
	  echo "scan-shift passed a broken chain"; exit 1; fi
	grep -E '^ +3 .*FAIL$$' $(SCAN_DIR)/selftest.log
	@echo "scan-shift failed on the broken chain, as it must"

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------

RESET_DIR   = $(SIM_DIR)/reset
RESET_BENCH = tests/reset/reset_x_tb.sv

# The RTL and the synthesized netlist, each with idle data inputs at 0 and
# at x
.PHONY: reset-x
reset-x: $(SYNTH_NETLIST) $(SIM_CELLS)
	mkdir -p $(RESET_DIR)
	status=0; \
	for design in rtl netlist; do \
	  for data in 0 x; do \
	    if [ $$design = rtl ]; then sources="$(RTL_FILES)"; else sources="$(SYNTH_NETLIST)"; fi; \
	    log=$(RESET_DIR)/$${design}_data_$$data.log; \
	    $(SIM) --top reset_x_tb $(RESET_BENCH) $$sources $(SIM_CELLS) $(SIM_MACROS) \
	      +idle_data=$$data > $$log 2>&1 || status=1; \
	    echo "$$design, idle data $$data: $$(tail -n 1 $$log)"; \
	    grep -E '^unknown' $$log; \
	  done; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Internal checks
# -----------------------------------------------------------------------------

# The runs of the sign-off bench on the RTL, with tb/edr_internal_checks.sv
# bound into the gather and the stripe control. Files and runs come from
# BENCH_DESIGN. A run's plus-arguments travel joined by @ and name its log,
# and the clock period is the bench's own unless they set it, as sign-off
# runs them. Each run must load both checks, exit 0 and end with BENCH PASS.
CHECKS_DIR   = $(SIM_DIR)/checks
CHECKS_FILE  = tb/edr_internal_checks.sv
BENCH_DESIGN ?= design.json
BENCH_FILES  = $(shell python3 -c 'import json; print(*json.load(open("$(BENCH_DESIGN)"))["bench"]["files"])')
BENCH_RUNS   = $(shell python3 -c 'import json; print(*(a.replace(" ", "@") for a in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')
CHECKS_SIM   = $(SIM) --top avesta_edr_tb $(SIM_CELLS) $(SIM_MACROS) $(BENCH_FILES) $(CHECKS_FILE)

.PHONY: internal-checks
internal-checks: $(SIM_CELLS)
	@[ -n "$(BENCH_FILES)" ] && [ -n "$(BENCH_RUNS)" ] || { echo "no bench files or runs in design.json"; exit 1; }
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/^+test=//; s/@+/_/g; s/=/_/g'); \
	  log=$(CHECKS_DIR)/$$name.log; \
	  $(CHECKS_SIM) $(RTL_FILES) $$(echo $$run | tr @ ' ') > $$log 2>&1; code=$$?; \
	  bound=$$(grep -c '^internal check ' $$log); \
	  last="$$(tail -n 1 $$log)"; \
	  if [ $$code -eq 0 ] && [ $$bound -eq 2 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "$$name: pass"; \
	  else \
	    echo "$$name: FAIL (exit $$code, $$bound checks bound, last line '$$last')"; \
	    grep -m 5 -E '^ERROR' $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# Each check must fail on a copy of the RTL that carries the change it is
# meant to catch: the row-end flag inverted in the last-read flag of a row,
# and the second-row select also raised in line 1
.PHONY: internal-checks-selftest
internal-checks-selftest: $(SIM_CELLS)
	mkdir -p $(CHECKS_DIR)
	status=0; \
	for change in row_end second_row; do \
	  case $$change in \
	    row_end)    file=edr_gather.sv; \
	                edit="s/valid_10 & row_end_10 & ~last_row_10/valid_10 \& ~row_end_10 \& ~last_row_10/"; \
	                expect="read flags: last read";; \
	    second_row) file=edr_stripe_control.sv; \
	                edit="s/(line == 13'd3)/((line | 13'd2) == 13'd3)/"; \
	                expect="row selects: second-row select";; \
	  esac; \
	  copy=$(CHECKS_DIR)/$$change; rm -rf $$copy; mkdir -p $$copy; \
	  cp $(RTL_FILES) $$copy; \
	  sed -i -e "$$edit" $$copy/$$file; \
	  if cmp -s rtl/$$file $$copy/$$file; then \
	    echo "$$change: the change no longer applies to rtl/$$file"; status=1; continue; \
	  fi; \
	  $(CHECKS_SIM) $$copy/*.sv +test=apb_reset > $$copy.log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ] && grep -q -F "$$expect" $$copy.log; then \
	    echo "$$change: caught, as it must be"; grep -m 1 -F "$$expect" $$copy.log; \
	  else \
	    echo "$$change: not caught (exit $$code)"; status=1; \
	  fi; \
	done; \
	exit $$status

# -----------------------------------------------------------------------------
# Bench runs
# -----------------------------------------------------------------------------

# Every run of the bench in design.json, on RTL_FILES. Each run must exit 0
# and end with BENCH PASS, or, where BENCH_DIFF names a script, fail only in
# the way that the script accepts from its log. With the patched RTL of
# release 1.1 this is the release 1.0 bench on the new design, which differs
# only where a run writes CTRL bit 2 and reads it back.
RUNS_DIR   = $(SIM_DIR)/runs
BENCH_DIFF ?=
BENCH_SIM  = $(SIM) --top avesta_edr_tb $(SIM_CELLS) $(SIM_MACROS) $(BENCH_FILES)

.PHONY: bench-runs
bench-runs: $(SIM_CELLS)
	@[ -n "$(BENCH_FILES)" ] && [ -n "$(BENCH_RUNS)" ] || { echo "no bench files or runs in design.json"; exit 1; }
	mkdir -p $(RUNS_DIR)
	status=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/^+test=//; s/@+/_/g; s/=/_/g'); \
	  log=$(RUNS_DIR)/$$name.log; \
	  $(BENCH_SIM) $(RTL_FILES) $$(echo $$run | tr @ ' ') > $$log 2>&1; code=$$?; \
	  last="$$(tail -n 1 $$log)"; \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    echo "$$name: pass"; \
	  elif [ -n "$(BENCH_DIFF)" ] && $(BENCH_DIFF) $$log; then \
	    echo "$$name: differs as allowed"; \
	  else \
	    echo "$$name: FAIL (exit $$code, last line '$$last')"; \
	    grep -m 5 -E '^ERROR' $$log; status=1; \
	  fi; \
	done; \
	exit $$status
