# NETLIST SIMULATION
# Poppy runs the netlist in four states on the kit's Verilog models of the cells and memories. Specify paths stay
# on with the timing checks off, so that the SDF can give every flop a clock-to-output delay. Without it, a flop
# behind a deeper clock tree or a clock gate could take the new value of a zero-delay neighbour in the same step.
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MEMORY_VERILOG = $(SRAM)/verilog
NETLIST_MODELS = $(KIT_VERILOG)/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_udp.v \
                 $(MEMORY_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(MEMORY_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(foreach macro,$(MACROS),$(MEMORY_VERILOG)/$(macro).v)
NETLIST_SIM_THREADS = 4
FLOP_DELAY_SDF = tests/netlist/flop_delay.sdf

netlist_sim = $(SIM) sim --timescale 1ns/1ps --top $(1) --seed 1 --threads $(NETLIST_SIM_THREADS) \
              -notimingchecks -sdf typ:$(1).dut=$(FLOP_DELAY_SDF) $(NETLIST_MODELS)

SCAN_SIM_RUN = $(call netlist_sim,scan_shift_tb)
XCHECK_RUN = $(call netlist_sim,reset_xcheck_tb)

# RTL BENCH
# The bench runs four-state on the same cell and memory models, with specify
# blocks off, and reset_all again from random two-state starts of the design.
BENCH_SOURCES = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')

# As in the sign-off, the first clock's period comes last, after the run's own plusargs, so that a run that
# names its own period keeps it
CORE_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
bench_sim = $(SIM) sim --timescale 1ns/1ps --top $(BENCH_TOP) --seed 1 --threads 1 --build-threads 1 -nospecify \
            $(NETLIST_MODELS) $(BENCH_SOURCES) $(1) +period_ns=$(CORE_PERIOD_NS)
bench_random_start = --two-state=random:$(1) --two-state-module $(DESIGN)

# Another bench top on the same models: top, then sources and plusargs
top_sim = $(SIM) sim --timescale 1ns/1ps --top $(1) --seed 1 --threads 1 --build-threads 1 -nospecify \
          $(NETLIST_MODELS) $(2) +period_ns=$(CORE_PERIOD_NS)

# ACTIVITY RUN
# The bench on the elaborated RTL that carries the activity counters
ACTIVITY_SIM = $(SIM) sim --timescale 1ns/1ps --top $(BENCH_TOP) --seed 1 --threads 1 --build-threads 4 -nospecify \
               $(NETLIST_MODELS) +period_ns=$(CORE_PERIOD_NS)

# LOCK-STEP COMPARISON
# Both copies' hierarchy at time 0, with every word of the memories, for the copy of a random start
lockstep_probe = $(SIM) sim --timescale 1ns/1ps --top $(1) --seed 1 --threads 1 --build-threads 1 -nospecify \
                 $(NETLIST_MODELS) $(2) -vcd $(3) +vcd_arrays
