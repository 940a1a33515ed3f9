# Builds of earlier releases

RELEASE_COMMIT_1.0 := 502e7a1920ee628dd008293444e7e302c3a6f8c3
RELEASE_COMMIT_1.1 := 3dee5a35e84c663bae48967d05d162780afbb611
RELEASE_COMMIT := $(RELEASE_COMMIT_$(RELEASE))
ifeq ($(RELEASE_COMMIT),)
$(error RELEASE must be 1.0 or 1.1, not $(RELEASE))
endif

RELEASE_DIR := build/release-$(RELEASE)
RELEASE_GOALS := $(or $(MAKECMDGOALS),help)

.PHONY: release-export $(RELEASE_GOALS)

# Export the release's commit, unless the folder already holds it
release-export:
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2> /dev/null \
	  || { echo "release: commit $(RELEASE_COMMIT) of release $(RELEASE) is not in this clone, fetch it first"; exit 1; }
	@if [ "$$(cat $(RELEASE_DIR)/.release_commit 2> /dev/null)" != $(RELEASE_COMMIT) ]; then \
	  echo "release: exporting release $(RELEASE) (commit $(RELEASE_COMMIT)) to $(RELEASE_DIR)"; \
	  rm -rf $(RELEASE_DIR) && mkdir -p $(RELEASE_DIR) || exit 1; \
	  set -o pipefail; git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_DIR) || exit 1; \
	  echo $(RELEASE_COMMIT) > $(RELEASE_DIR)/.release_commit; \
	fi

# Run the release's own make on every goal in one call
$(firstword $(RELEASE_GOALS)): release-export
	@echo "release: make $(RELEASE_GOALS) in $(RELEASE_DIR)"
	@$(MAKE) --no-print-directory -C $(RELEASE_DIR) RELEASE=$(RELEASE) $(MAKECMDGOALS)

$(wordlist 2,$(words $(RELEASE_GOALS)),$(RELEASE_GOALS)): $(firstword $(RELEASE_GOALS))
	@:
