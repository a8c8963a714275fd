# ============================================================================
# hash.mk    Stage inputs judged by content
# ============================================================================
# A layout stage names its committed inputs through 'hashed', which stands
# for a checksum file per input. The checksum file is rewritten only when
# the input's content changes, so a fresh checkout or a touched file redoes
# no stage.

HASH_DIR ?= build/.hash

hashed = $(addprefix $(HASH_DIR)/,$(addsuffix .md5,$(1)))

$(HASH_DIR)/%.md5: % hash-check
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@

.PHONY: hash-check
hash-check: ;
