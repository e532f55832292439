# Content stamps
#
# $(call content_stamp,NAME,FILES) yields a stamp file under build/stamps
# whose date moves only when the contents of FILES change. Use it as a
# prerequisite in place of the files themselves.

STAMP_DIR := $(BUILD)/stamps

define content_stamp
$(shell scripts/content_stamp.sh $(STAMP_DIR)/$(1).sha $(2) >/dev/null; echo $(STAMP_DIR)/$(1).sha)
endef
