# Stages follow the content of their inputs and the values of their settings,
# not dates. A checkout laid anew beside a kept build/ then rebuilds nothing
# that is unchanged, and a changed setting rebuilds each stage that reads it,
# whether it was set in release 1.1's defaults, in a grade's or derivative's
# settings file, in the environment or on the command line.

STAMP_DIR ?= $(BUILD)/stamps

.PHONY: FORCE
FORCE:

# Stamps and settings files are never deleted as intermediate files
.PRECIOUS: $(STAMP_DIR)/content/%.md5 %.settings

# Content stamps of FILES, for a rule's prerequisites: $(call content,FILES).
# Each stamp holds the file's md5 and is written again only when that
# changes, so its date is the date of the last change of content. A file
# that a rule writes is made first, as the stamp's own prerequisite.
# Files under $(BUILD) are stamped under built/, so that the stamps hold
# wherever the build folder is named from.
content = $(patsubst %,$(STAMP_DIR)/content/%.md5,$(patsubst $(BUILD)/%,built/%,$(1)))

define stamp_content
	@mkdir -p $(@D)
	@md5sum < $< > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi
endef

$(STAMP_DIR)/content/built/%.md5: $(BUILD)/% FORCE
	$(stamp_content)

$(STAMP_DIR)/content/%.md5: % FORCE
	$(stamp_content)

# Settings file of a stage, for its rule's prerequisites:
# $(call settings,DIR,STAGE) is DIR/settings/STAGE.settings. It holds one
# line NAME=VALUE for each variable that SETTINGS_STAGE lists, and is written
# again only when a value changes. Changes are printed with the stage's name.
settings = $(1)/settings/$(2).settings

%.settings: FORCE
	$(if $(SETTINGS_$(notdir $*)),,$(error settings: SETTINGS_$(notdir $*) lists no variables for $@))
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach variable,$(SETTINGS_$(notdir $*)),'$(variable)=$($(variable))') > $@.$$$$; \
	if [ ! -f $@ ]; then \
		echo "settings: $(notdir $*): first record in $@"; mv -f $@.$$$$ $@; \
	elif cmp -s $@.$$$$ $@; then \
		rm -f $@.$$$$; \
	else \
		diff $@ $@.$$$$ | sed -n 's/^> \(.*\)/settings: $(notdir $*): now \1/p'; mv -f $@.$$$$ $@; \
	fi
