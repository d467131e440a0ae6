# The slice against its release

# The slice's layout and views must equal those of release 1.2, which the
# record holds as digests: make slice-release-record RELEASE_BUILD=FOLDER
# writes it from the build folder of that release's closing run.
SLICE_RELEASE := 1.2
SLICE_RELEASE_RECORD := signoff/tsc_slice_release_$(SLICE_RELEASE).sha256
SLICE_RELEASE_FILES := $(addprefix tsc_slice/final/tsc_slice.,def gds v spef odb) \
  $(addprefix tsc_slice/views/tsc_slice,.lef _slow.lib _fast.lib _typical.lib)
RELEASE_BUILD ?=

.PHONY: slice-release-record slice-release-check slice-release-check-test

slice-release-record:
	@test -n "$(RELEASE_BUILD)" || { echo "release: give RELEASE_BUILD, the release's build folder"; exit 1; }
	$(PYTHON) scripts/release_digest.py write --record $(SLICE_RELEASE_RECORD) --root $(RELEASE_BUILD) \
	  --note "tsc_slice of release $(SLICE_RELEASE), from its closing run's build" $(SLICE_RELEASE_FILES)

slice-release-check: slice-final slice-views
	@echo "release: the slice against release $(SLICE_RELEASE)"
	$(PYTHON) scripts/release_digest.py check --record $(SLICE_RELEASE_RECORD) --root build

# The check must fail on a record with one digest changed, and on one that
# names a file that is not there.
RELEASE_BAD := build/checks/bad/release
slice-release-check-test:
	@mkdir -p $(RELEASE_BAD)
	@awk '!done && /^[0-9a-f]/ {$$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); done = 1} 1' \
	  $(SLICE_RELEASE_RECORD) > $(RELEASE_BAD)/changed.sha256
	@{ cat $(SLICE_RELEASE_RECORD); echo "$$(printf '%064d' 0)  tsc_slice/final/missing.def"; } > $(RELEASE_BAD)/missing.sha256
	@for case in changed missing; do \
	  if $(PYTHON) scripts/release_digest.py check --record $(RELEASE_BAD)/$$case.sha256 --root build > $(RELEASE_BAD)/$$case.log 2>&1; then \
	    echo "release: FAIL, the check passed a $$case record"; exit 1; \
	  fi; \
	  grep -m 1 'FAIL' $(RELEASE_BAD)/$$case.log; \
	done
	@echo "release: ok, the check failed on both bad records"
