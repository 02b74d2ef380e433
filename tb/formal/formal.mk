FORMAL_BUILD ?= build/verif/formal

.PHONY: reset-bypass reset-bypass-bad

# RESET SYNCHRONIZER BYPASS
# The shift mode cuts the release into each reset synchronizer's own flops.
# The proof shows that those flops reach no output while test_mode is high.
reset-bypass:
	@command -v sby > /dev/null || { echo "reset-bypass: sby not found"; exit 1; }
	mkdir -p $(FORMAL_BUILD)
	cd tb/formal && timeout 300 sby -f -d $(abspath $(FORMAL_BUILD))/good reset_bypass.sby good > $(abspath $(FORMAL_BUILD))/good.log 2>&1 \
	  || { tail -20 $(FORMAL_BUILD)/good.log; exit 1; }
	grep -q "DONE (PASS" $(FORMAL_BUILD)/good.log
	@echo "reset-bypass: proved for test_mode = 1"

# The same assertion under test_mode = 0 must fail, since the output then
# follows the second flop.
reset-bypass-bad:
	@command -v sby > /dev/null || { echo "reset-bypass-bad: sby not found"; exit 1; }
	mkdir -p $(FORMAL_BUILD)
	if (cd tb/formal && timeout 300 sby -f -d $(abspath $(FORMAL_BUILD))/bad reset_bypass.sby bad > $(abspath $(FORMAL_BUILD))/bad.log 2>&1); then \
	  echo "reset-bypass-bad: the proof passed on the bad case"; exit 1; \
	fi
	grep -q "DONE (FAIL" $(FORMAL_BUILD)/bad.log
	@echo "reset-bypass-bad: fails as it should"
