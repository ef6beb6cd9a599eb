FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4

OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

# a stage hashes the content of its inputs and settings into its stamp file.
# the stamp is rewritten only when that hash changes, so a stage reruns on a
# change of content and never on a change of date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

.PHONY: FORCE
FORCE:
