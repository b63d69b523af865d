# EQUIVALENCE
# eqcheck proves NETLIST against the RTL. gatesyn writes the reference without the scan outputs, which the RTL
# ties low, the netlist's copy loses them too, and the scan enable and test mode are held at their functional
# values. The synthesis stages guide the search.
EQUIV_DIR ?= $(NETVER)/eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
EQUIV_REMOVED_PORTS = scan_out
EQUIV_CONSTANTS = scan_en=0 test_mode=0

.PHONY: eqcheck equivalence
equivalence: eqcheck

eqcheck:
	@test -f "$(NETLIST)" || { echo "eqcheck: no netlist '$(NETLIST)'"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	  --findings $(EQUIV_DIR)/in/ref.v.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck_job.py --folder $(EQUIV_DIR) --netlist $(NETLIST) --top $(DESIGN) --design design.json \
	  --stages $(BUILD)/synth/stages --libs $(SLOW_LIBS) --remove-ports $(EQUIV_REMOVED_PORTS) \
	  --constants $(EQUIV_CONSTANTS) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
	@# Only exit 0 is a proof: 1 is a difference, and 2 (no answer) can hide a real fault
	cd $$(realpath $(EQUIV_DIR)) && start=$$(date +%s) && { $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict' run.log || tail -n 20 run.log; \
	  echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s, $(NETLIST)"; exit $$status; }

# THE REFERENCE RELEASE AGAINST THE WORKING RTL, UNIT BY UNIT
# Each module that the top level instantiates is checked alone: gatesyn writes the reference release's copy (commit
# RELEASE_REFERENCE) as the reference and synthesizes the working copy with every register kept, each in a top of the
# same ports (a new input is held at its functional value or taken into the unit's environment). eqcheck compares
# them register by register, a library clock gate taking the place of its flip-flops' enable. The registers that
# RELEASE_DIFFERENCES names become inputs of both designs, everything else has to be equal, and each entry must
# be seen to make a difference. Where names do not pair the registers of a unit without entries, its ports are
# compared from a reset of both designs on. A clear that ends at a clock edge is taken as settled (race: hold),
# because every reset leaves its synchronizer on a clock edge, and the gates that open in reset would otherwise
# show a load at that edge that no circuit makes. A unit that is not EQUIVALENT, or has no answer within its
# limit, fails the target. Jobs run pinned to EQUIV_RELEASE_CPUS, one processor each unless
# EQUIV_RELEASE_THREADS says, because a job of one thread still runs about two.
EQUIV_RELEASE_DIR ?= $(BUILD)/eqcheck-release
RELEASE_DIFFERENCES ?= tests/cases/release_2_0_differences.txt
EQUIV_RELEASE_CPUS ?= 0 1 2 3
EQUIV_RELEASE_WALL_S ?= 1800
EQUIV_RELEASE_LIMITS ?= wbe_tex_cache=3600
EQUIV_RELEASE_THREADS ?=
EQUIV_RELEASE_UNITS ?=
EQUIV_RELEASE_PLANT ?=
# A gate enable that misses the last pixel of a band, in the unit's copy of the working RTL
EQUIV_RELEASE_NEGATIVE_PLANT = rtl/wbe_blend.sv:\.enable      \(cubic_valid\):.enable      (cubic_valid & !cubic_eob)
EQUIV_RELEASE_NEGATIVE_UNIT = wbe_blend

.PHONY: equivalence-release equivalence-release-negative
equivalence-release:
	@test -n "$(RELEASE_REFERENCE)" || { echo "equivalence-release: no RELEASE_REFERENCE commit"; exit 1; }
	rm -rf $(EQUIV_RELEASE_DIR)
	mkdir -p $(EQUIV_RELEASE_DIR)
	python3 tools/release_units.py --reference $(RELEASE_REFERENCE) --build $(EQUIV_RELEASE_DIR) --design design.json \
	  --libs $(SLOW_LIBS) --lefs $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --dont-use $(foreach cell,$(SYNTH_DONT_USE),'$(cell)') \
	  --list $(RELEASE_DIFFERENCES) --cpus $(EQUIV_RELEASE_CPUS) --wall $(EQUIV_RELEASE_WALL_S) \
	  --limit $(EQUIV_RELEASE_LIMITS) $(if $(EQUIV_RELEASE_THREADS),--unit-threads $(EQUIV_RELEASE_THREADS)) \
	  $(if $(EQUIV_RELEASE_UNITS),--only $(EQUIV_RELEASE_UNITS)) $(if $(EQUIV_RELEASE_PLANT),--plant '$(EQUIV_RELEASE_PLANT)') \
	  --results $(EQUIV_RELEASE_DIR)/results.txt

# The same check on a planted fault must fail, and name the unit NOT-EQUIVALENT
equivalence-release-negative:
	if $(MAKE) --no-print-directory equivalence-release EQUIV_RELEASE_DIR=$(EQUIV_RELEASE_DIR)-negative \
	  EQUIV_RELEASE_UNITS=$(EQUIV_RELEASE_NEGATIVE_UNIT) EQUIV_RELEASE_PLANT='$(EQUIV_RELEASE_NEGATIVE_PLANT)'; then \
	  echo "equivalence-release-negative: the planted fault passed"; exit 1; fi
	grep -E '^$(EQUIV_RELEASE_NEGATIVE_UNIT) .* NOT-EQUIVALENT ' $(EQUIV_RELEASE_DIR)-negative/results.txt
