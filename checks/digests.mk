# LAYOUT DIGESTS
# check-digests holds the final DEF of each released layout to the sha256
# prefix in checks/digests.txt, so that a change to the shared flow that moves
# 1.0's or 1.2's layout shows. The layouts are read where they stand and never
# made here. check-digests-bad runs it with 1.0's DEF replaced by a copy that
# the case from tests/cases alters by one byte, and passes only if every entry
# that the case breaks is reported.
DIGESTS_LIST := checks/digests.txt
DIGESTS_CASE := tests/cases/digests_bad.py
DIGESTS = python3 checks/digests.py --list $(DIGESTS_LIST)

.PHONY: check-digests check-digests-bad

check-digests:
	@mkdir -p $(CHECKS_DIR)
	@$(DIGESTS) > $(CHECKS_DIR)/digests.log 2>&1; status=$$?; \
	    cat $(CHECKS_DIR)/digests.log; \
	    [ $$status -eq 0 ] && grep -q '^check-digests: PASS' $(CHECKS_DIR)/digests.log

# The altered copy is removed after the run, as it is as large as the layout.
check-digests-bad:
	@mkdir -p $(CHECKS_DIR)
	@python3 $(DIGESTS_CASE) build/fbc/finish/final.def $(CHECKS_DIR)/digests_bad.def
	@status=0; $(DIGESTS) --replace release-1.0=$(CHECKS_DIR)/digests_bad.def > $(CHECKS_DIR)/digests_bad.log 2>&1 || status=$$?; \
	    rm -f $(CHECKS_DIR)/digests_bad.def; \
	    if [ $$status -eq 0 ]; then echo "check-digests-bad: the altered layout passed"; exit 1; fi
	@rules=$$(sed -n 's/^# breaks: //p' $(DIGESTS_CASE)); [ -n "$$rules" ] || { echo "check-digests-bad: the case lists no entry"; exit 1; }; \
	for rule in $$rules; do \
	    grep -E "^(FAIL|PASS) $$rule:" $(CHECKS_DIR)/digests_bad.log; \
	    grep -q "^FAIL $$rule:" $(CHECKS_DIR)/digests_bad.log || { echo "case not caught: $$rule"; exit 1; }; \
	done
	@grep -q '^check-digests: FAIL' $(CHECKS_DIR)/digests_bad.log
	@echo "check-digests-bad: every broken entry was reported"
