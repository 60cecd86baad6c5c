# Proofs of the mutation check's survivors, outside CI

FORMAL_OUT := build/formal
FORMAL_RTL := formal/clock_gate_box.sv rtl/mac_lane.sv rtl/mac_array.sv rtl/pooler.sv rtl/activation.sv formal/array_unit.sv
FORMAL_VARY := --vary 'u_lane\.(operand_a|operand_b|product|acc)$$' --vary 'u_mac_array\.partial\[' \
  --vary 'u_mac_array\.dot_sum[01]$$' --vary 'u_pooler\.pyr_wdata_l[0-3]$$'

.PHONY: formal-survivors formal-survivor-101 formal-survivor-101-bad formal-survivor-106

formal-survivors:
	@status=0; \
	$(MAKE) formal-survivor-101 || status=1; \
	$(MAKE) formal-survivor-101-bad || status=1; \
	$(MAKE) formal-survivor-106 || status=1; \
	echo "formal-survivors: done, status $$status"; \
	exit $$status

# Build the miter of one mutant: mutant copy, read, clock gates to enables
$(FORMAL_OUT)/survivor_101/miter.il: MUTANT := 101
$(FORMAL_OUT)/survivor_101_bad/miter.il: MUTANT := 8
$(FORMAL_OUT)/survivor_101/miter.il $(FORMAL_OUT)/survivor_101_bad/miter.il: formal/survivor_101.sv formal/mutate.py formal/ungate.py $(FORMAL_RTL)
	@mkdir -p $(@D)
	@echo "formal: mutant $(MUTANT) copy"
	$(PYTHON) formal/mutate.py $(MUTANT) $(@D)/mutant.sv
	@echo "formal: reading the miter of mutant $(MUTANT)"
	yosys -q -l $(@D)/read.log -p 'read_slang --top survivor_101 -j 1 --ignore-timing --blackboxed-module clock_gate $(FORMAL_RTL) $(@D)/mutant.sv formal/survivor_101.sv; proc; opt_clean; memory -nomap; memory_map; opt_clean; write_rtlil $(@D)/read.il'
	$(PYTHON) formal/ungate.py $(@D)/read.il $@ --pair original mutant $(FORMAL_VARY) | tee $(@D)/ungate.log

# The proof passes only as PROVED: base case and induction both pass
formal-survivor-101: $(FORMAL_OUT)/survivor_101/miter.il
	@echo "formal: survivor 101 proof, k-induction at depth 2, one thread"
	sby -f -j 1 -d $(FORMAL_OUT)/survivor_101/proof formal/survivor_101.sby proof | tee $(FORMAL_OUT)/survivor_101/proof.log
	@grep -q '^PASS' $(FORMAL_OUT)/survivor_101/proof/status && echo "formal: survivor 101 PROVED" \
	  || { echo "formal: survivor 101 NOT PROVED"; exit 1; }

# A caught mutant must give a counterexample in the base case
formal-survivor-101-bad: $(FORMAL_OUT)/survivor_101_bad/miter.il
	@echo "formal: survivor 101 proof on caught mutant 8, expected to fail"
	-sby -f -j 1 -d $(FORMAL_OUT)/survivor_101_bad/proof formal/survivor_101.sby bad | tee $(FORMAL_OUT)/survivor_101_bad/proof.log
	@grep -q '^FAIL' $(FORMAL_OUT)/survivor_101_bad/proof/status \
	  && grep -q 'returned FAIL for basecase' $(FORMAL_OUT)/survivor_101_bad/proof.log \
	  && echo "formal: mutant 8 rejected with a counterexample" \
	  || { echo "formal: mutant 8 was not rejected"; exit 1; }

# No proof of survivor 106 exists yet, so this step fails
formal-survivor-106:
	@echo "formal: survivor 106 has no proof yet"; exit 1
