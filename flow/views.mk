# Content stamps of the partition views that the top reads
# A stamp is rewritten only when a view's content changes, so the top's synthesis and placement rebuild on a
# new partition view, and not on a copy of the same view with a new date.

PARTITION_LIB_STAMP := $(CURDIR)/build/synth/partition_lib.sha256
PARTITION_VIEWS_STAMP := $(CURDIR)/build/cornice/partition_views.sha256
PARTITION_VIEW_FILES = $(addprefix $(CURDIR)/build/endpoint_partition/,endpoint_partition.lef \
  endpoint_partition_slow.lib endpoint_partition_typical.lib endpoint_partition_fast.lib final.gds)

# The four-context derivative's
PARTITION_LIB_STAMP_c4 := $(CURDIR)/build/synth/partition_lib_c4.sha256
PARTITION_VIEWS_STAMP_c4 := $(CURDIR)/build/cornice_c4/partition_views.sha256
PARTITION_VIEW_FILES_c4 = $(addprefix $(CURDIR)/build/endpoint_partition_c4/,endpoint_partition_c4.lef \
  endpoint_partition_c4_slow.lib endpoint_partition_c4_typical.lib endpoint_partition_c4_fast.lib final.gds)

# Write the digest of each file, or 'none' for a missing one, and replace the stamp only on a change
define content_stamp
	@mkdir -p $(dir $(1))
	@for file in $(2); do \
	  if [ -f $$file ]; then echo "$$(sha256sum < $$file | cut -c1-64) $$(basename $$file)"; \
	  else echo "none $$(basename $$file)"; fi; \
	done > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "views: $(notdir $(1)) changed"; fi
endef

.PHONY: view-stamps-always
view-stamps-always:

$(PARTITION_LIB_STAMP): view-stamps-always
	$(call content_stamp,$@,$(PARTITION_LIB))

$(PARTITION_VIEWS_STAMP): view-stamps-always
	$(call content_stamp,$@,$(PARTITION_VIEW_FILES))

$(PARTITION_LIB_STAMP_c4): view-stamps-always
	$(call content_stamp,$@,$(PARTITION_LIB_c4))

$(PARTITION_VIEWS_STAMP_c4): view-stamps-always
	$(call content_stamp,$@,$(PARTITION_VIEW_FILES_c4))
