# Earlier releases, rebuilt from their release commits. The commit is exported
# by git into build/release-VERSION/src and made there with a build folder of
# its own, then every final.def that make/releases.txt lists for it must match
# its recorded sha256. Release 1.1 builds 1.0 as its base, so it checks both.
#   make release-build VERSION=1.1 [RELEASE_SIGNOFF=1] [RELEASE_THREADS=4]
VERSION          ?= 1.1
RELEASE_SIGNOFF  ?= 0
RELEASE_THREADS  ?= $(THREADS)
RELEASE_DIR      := $(BUILD)/release-$(VERSION)
RELEASE_COMMIT   := $(shell awk '$$1 == "$(VERSION)" { print $$2; exit }' make/releases.txt)

.PHONY: release-build
release-build:
	@test -n "$(RELEASE_COMMIT)" || { echo "release-build: no release $(VERSION) in make/releases.txt"; exit 1; }
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)/src
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_DIR)/src
	@date -u '+make start %F %T' | tee $(RELEASE_DIR)/times.txt
	cd $(RELEASE_DIR)/src && $(MAKE) THREADS=$(RELEASE_THREADS) > ../make.log 2>&1 \
	  || { tail -n 30 $(RELEASE_DIR)/make.log; exit 1; }
	@date -u '+make end %F %T' | tee -a $(RELEASE_DIR)/times.txt
	@if [ "$(RELEASE_SIGNOFF)" = 1 ]; then \
	  date -u '+signoff start %F %T' | tee -a $(RELEASE_DIR)/times.txt; \
	  (cd $(RELEASE_DIR)/src && $(MAKE) THREADS=$(RELEASE_THREADS) signoff) > $(RELEASE_DIR)/signoff.log 2>&1 \
	    || { tail -n 30 $(RELEASE_DIR)/signoff.log; exit 1; }; \
	  date -u '+signoff end %F %T' | tee -a $(RELEASE_DIR)/times.txt; \
	  grep -h '^SIGNOFF' $(RELEASE_DIR)/signoff.log; fi
	@status=0; awk '$$1 == "$(VERSION)" { print $$3, $$4 }' make/releases.txt > $(RELEASE_DIR)/expected.txt; \
	while read -r layout sum; do \
	  built=$$(sha256sum $(RELEASE_DIR)/src/build/$$layout/final.def | cut -d' ' -f1); \
	  if [ "$$built" = "$$sum" ]; then echo "release $(VERSION) commit $(RELEASE_COMMIT): $$layout/final.def $$built equal"; \
	  else echo "release $(VERSION) commit $(RELEASE_COMMIT): $$layout/final.def $$built, recorded $$sum"; status=1; fi; \
	done < $(RELEASE_DIR)/expected.txt; exit $$status
