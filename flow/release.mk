# RELEASE
# A release packs the sealed and filled GDS that a whole sign-off judged (make signoff), the
# hand-off views written from its routed database (make views), the sign-off's report and the
# integration notes, with a README that says whether the chip is signed off and a list of
# SHA-256 sums. scripts/release.py refuses a verdict other than PASS or OPEN, a failed step of
# make signoff, a source file that differs from the one the sign-off read, a GDS in the views
# that the sign-off did not read, and views whose read-back did not pass.
# RELEASE_RECORD names a record to write in runs/ as well.
RELEASE        ?=
RELEASE_RUN    ?=
RELEASE_RECORD ?=
RELEASE_DIR     = $(PROJECT_DIR)/build/release/laoag_dp-$(RELEASE)
RELEASE_CHECK   = python3 $(PROJECT_DIR)/scripts/release.py --root $(PROJECT_DIR)

.PHONY: release release-selftest
release:
	@test -n "$(RELEASE)" && test -n "$(RELEASE_RUN)" \
	  || { echo "release: give RELEASE (the version) and RELEASE_RUN (the whole sign-off's run name)"; exit 1; }
	@mkdir -p $(PROJECT_DIR)/build/release
	@$(RELEASE_CHECK) --version $(RELEASE) --run $(RELEASE_RUN) --signoff $(SIGNOFF_DIR) --views $(VIEWS) --out $(RELEASE_DIR) \
	  $(if $(RELEASE_RECORD),--record $(RELEASE_RECORD)) > $(PROJECT_DIR)/build/release/release.log 2>&1; \
	  status=$$?; cat $(PROJECT_DIR)/build/release/release.log; exit $$status

# Each case spoils one input in a copy (the large views are links) and must fail with its
# message, which the release as made must not show: the verdict FAIL, an RTL file's sum, a
# project step failed, the views' read-back without its pass line, and the GDS's sum.
RELEASE_SELFTEST = $(PROJECT_DIR)/build/release_selftest
RELEASE_ZEROS    = 0000000000000000000000000000000000000000000000000000000000000000

define release_case
	@rm -rf $(RELEASE_SELFTEST)/$(1) && mkdir -p $(RELEASE_SELFTEST)/$(1)/signoff/laoag_dp $(RELEASE_SELFTEST)/$(1)/views
	@ln -s $(VIEWS)/laoag_dp* $(RELEASE_SELFTEST)/$(1)/views/
	@$(2) $(VIEWS)/read.log > $(RELEASE_SELFTEST)/$(1)/views/read.log
	@$(3) $(SIGNOFF_DIR)/laoag_dp/report.json > $(RELEASE_SELFTEST)/$(1)/signoff/laoag_dp/report.json
	@$(4) $(SIGNOFF_DIR)/steps.tsv > $(RELEASE_SELFTEST)/$(1)/signoff/steps.tsv
	@$(RELEASE_CHECK) --version selftest --run selftest --signoff $(RELEASE_SELFTEST)/$(1)/signoff --views $(RELEASE_SELFTEST)/$(1)/views \
	  --out $(RELEASE_SELFTEST)/$(1)/out > $(RELEASE_SELFTEST)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "release-selftest: $(1): the release was made"; exit 1; fi; \
	if ! grep -Eq '$(5)' $(RELEASE_SELFTEST)/$(1).log; then echo "release-selftest: $(1): no '$(5)'"; exit 1; fi; \
	if grep -Eq '$(5)' $(PROJECT_DIR)/build/release/release.log; then \
	  echo "release-selftest: $(1): the release as made shows '$(5)' too"; exit 1; fi; \
	if [ -e $(RELEASE_SELFTEST)/$(1)/out ]; then echo "release-selftest: $(1): files were written"; exit 1; fi; \
	echo "release-selftest: $(1): caught, $$(grep -E '$(5)' $(RELEASE_SELFTEST)/$(1).log | head -n 1)"
endef

release-selftest:
	@test -f $(PROJECT_DIR)/build/release/release.log || { echo "release-selftest: run make release first"; exit 1; }
	$(call release_case,verdict,cat,sed 's/"verdict": "[A-Z]*"/"verdict": "FAIL"/',cat,^release: the sign-off verdict is FAIL)
	$(call release_case,source,cat,sed 's|\("rtl/regs.sv": "\)[0-9a-f]*"|\1$(RELEASE_ZEROS)"|',cat,^release: rtl/regs.sv differs)
	$(call release_case,step,cat,cat,sed 's/^scan-sim\tpassed/scan-sim\tfailed/',^release: step scan-sim failed)
	$(call release_case,read_back,sed '$$d',cat,cat,^release: the views. read-back did not pass)
	$(call release_case,gds,cat,sed 's|\(_sealed.gds": "\)[0-9a-f]*"|\1$(RELEASE_ZEROS)"|',cat,^release: the views. GDS is not)
	@echo "release-selftest: every spoiled input was caught"
