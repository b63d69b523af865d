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

# RELEASE 1.2 AGAINST THE WORKING RTL
# eqcheck proves release 1.2's RTL (commit RELEASE_1_2), written as the reference by gatesyn, against the
# synthesis of the working RTL without scan (mode replace). A library clock gate counts as the enable of its
# flip-flops. A clear that ends at a clock edge is taken as settled (race: hold), because every reset leaves its
# synchronizer on a clock edge and reaches its flip-flops one clock-to-output later, and the gates that open in
# reset would otherwise show a load at that edge that no circuit makes. Both designs start from a reset, so that
# a register without one cannot differ from a power-up that no run has. Every register or point that differs or
# has no partner must stand in RELEASE_DIFFERENCES with its cause (* for any text), and an entry that matches
# nothing fails as stale. Clock gates and registers that nothing reads are shown and not counted.
EQUIV_RELEASE_DIR ?= $(BUILD)/eqcheck-release
RELEASE_DIFFERENCES ?= tests/cases/release_1_2_differences.txt
# Both designs start from all three resets held together, longer than the specification's longest minimum
EQUIV_RELEASE_RESETS = core_rst_n=0 pix_rst_n=0 PRESETn=0
EQUIV_RELEASE_RESET_CYCLES = 8

.PHONY: equivalence-release
equivalence-release: synth
	@test -n "$(RELEASE_1_2)" || { echo "equivalence-release: no RELEASE_1_2 commit"; exit 1; }
	rm -rf $(EQUIV_RELEASE_DIR)
	mkdir -p $(EQUIV_RELEASE_DIR)/in $(EQUIV_RELEASE_DIR)/release
	git archive $(RELEASE_1_2) rtl design.json | tar -x -C $(EQUIV_RELEASE_DIR)/release
	cd $(EQUIV_RELEASE_DIR)/release && $(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --findings ../in/ref.v.findings -o ../in/ref.v \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  > ../ref.log 2>&1 || { tail -n 20 ../ref.log; exit 1; }
	python3 tools/eqcheck_job.py --folder $(EQUIV_RELEASE_DIR) --netlist $(BUILD)/synth/$(DESIGN).v --top $(DESIGN) \
	  --design design.json --stages $(BUILD)/synth/stages --libs $(SLOW_LIBS) --constants $(EQUIV_CONSTANTS) \
	  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --clock-gates as_enables --race hold --max-differences 4096 \
	  --reset $(EQUIV_RELEASE_RESETS) --reset-cycles $(EQUIV_RELEASE_RESET_CYCLES)
	@# Exit 1 (a difference) and 2 (no answer) go to the list, which fails on what it does not explain
	folder=$$(realpath $(EQUIV_RELEASE_DIR)); start=$$(date +%s); \
	  ( cd $$folder && $(EQUIV) --config job.yaml > run.log 2>&1 ); status=$$?; \
	  grep -h 'Verdict' $$folder/run.log || tail -n 20 $$folder/run.log; \
	  echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s, release $(RELEASE_1_2) against $(BUILD)/synth/$(DESIGN).v"; \
	  python3 tools/release_differences.py --report $$folder/report.json --reference $$folder/in/ref.v \
	  --list $(RELEASE_DIFFERENCES) --status $$status > $$folder/differences.txt; result=$$?; \
	  cat $$folder/differences.txt; exit $$result
