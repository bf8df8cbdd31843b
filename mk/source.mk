# The RTL and bench stay as they were frozen. The changes since the freeze are patches in eco/release_1_3,
# applied to a copy in $(SOURCE) that the flow, the bench and sign-off read. A copied file is written only
# when its content changes, so the flow's own date checks see no change elsewhere.
SOURCE = $(BUILD)/source
SOURCE_PATCHES = eco/release_1_3/rtl.patch eco/release_1_3/tb.patch
SOURCE_STAMP = $(SOURCE)/source.stamp
SOURCE_RTL = $(addprefix $(SOURCE)/,$(sort $(wildcard rtl/*.sv)))

.PHONY: source

$(SOURCE)/source.hash: FORCE
	mkdir -p $(dir $@)
	cat $(sort $(filter-out tb/macros,$(wildcard rtl/* tb/* tb/macros/*))) design.json $(SOURCE_PATCHES) | sha1sum | cmp -s - $@ || \
	  cat $(sort $(filter-out tb/macros,$(wildcard rtl/* tb/* tb/macros/*))) design.json $(SOURCE_PATCHES) | sha1sum > $@

$(SOURCE_STAMP): $(SOURCE)/source.hash
	rm -rf $(SOURCE)/patched
	mkdir -p $(SOURCE)/patched
	cp -r rtl tb $(SOURCE)/patched/
	for patch in $(SOURCE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(SOURCE)/patched < $$patch || exit 1; \
	done
	sed -e 's#"rtl/#"$(SOURCE)/rtl/#' -e 's#"tb/#"$(SOURCE)/tb/#' design.json > $(SOURCE)/patched/design.json
	rsync -rc --delete $(SOURCE)/patched/rtl/ $(SOURCE)/rtl/
	rsync -rc --delete $(SOURCE)/patched/tb/ $(SOURCE)/tb/
	rsync -c $(SOURCE)/patched/design.json $(SOURCE)/design.json
	rm -rf $(SOURCE)/patched
	touch $@

source: $(SOURCE_STAMP)
