# Tool commands

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
SIMULATOR = poppy
EQUIVALENCE_TOOL = eqcheck

# Layout tool on one script, ending with it
PNR = $(LAYOUT_TOOL) -no_init -no_splash -exit

# Four-state simulator, compiling and running at once
SIMULATE = $(SIMULATOR) sim

# Run testbench TOP on one thread, with delays in ps, from file lists of
# sources and plusargs: $(call simulate_top,TOP,LISTS)
simulate_top = $(SIMULATE) --timescale 1ps/1ps --threads 1 --top $(1) $(foreach list,$(2),-f $(list))

# Synthesis
RTL ?= $(wildcard rtl/*.sv)
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/bwl_fir.v
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

$(SYNTH_NETLIST): tools/synth.tcl $(RTL) constraints/bwl_fir_func.sdc
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(TAPS) $(SYNTH_DIR) $(THREADS) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Equivalence of a netlist with the RTL, run in folder DIR:
# $(call prove_equivalence,NETLIST,DIR)
EQUIVALENCE_WALL_S ?= 1800
prove_equivalence = python3 tools/eqcheck_job.py --netlist $(1) --synth-dir $(SYNTH_DIR) --out $(2) \
	--taps $(TAPS) --threads $(THREADS) --wall $(EQUIVALENCE_WALL_S) $(RTL) \
	&& cd "$$(realpath $(2))" && $(EQUIVALENCE_TOOL) --config job.yaml

# Stop at once where a tool of this folder is missing
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIMULATOR) $(EQUIVALENCE_TOOL); do \
		command -v $$tool >/dev/null || { echo "tools: $$tool is not installed on this machine" >&2; exit 1; }; \
		echo "tools: $$tool found"; \
	done
