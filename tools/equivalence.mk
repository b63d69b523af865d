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
