# ============================================================================
# stamps.mk
# Content stamps and make functions of both levels
# ============================================================================

ifndef STAMPS_MK
STAMPS_MK := 1

# These functions stand apart from the kit's lists, which the synthesis
# and floorplan stamps cover, so that a change here redoes no stage.

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call project_path,PATHS) gives paths inside the checkout from its root
# and leaves other paths as they are.
project_path = $(patsubst $(CURDIR)/%,%,$(1))

# $(call content_stamp,STAMP,FILES,TEXT) rewrites STAMP only when the
# files' contents or the text change, so that a stage that depends on it
# is redone on a change of content and not of dates. Paths inside the
# checkout are written from its root, in the file list and in the text,
# so that a checkout at another path finds a copied build current.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(call project_path,$(2)); echo '$(subst $(CURDIR)/,,$(3))'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)) inputs changed"; fi
endef

# $(call replace_if_changed,NEW,FILE) moves NEW over FILE only if they
# differ, and else only renews the date of FILE, so that its own rule is
# done. Later stages go by the content stamp of FILE.
define replace_if_changed
	@if cmp -s $(1) $(2); then rm $(1); touch $(2); else mv $(1) $(2); fi
endef

.PHONY: FORCE
FORCE:

endif
