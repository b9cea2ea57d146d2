CHECKOUT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The stamps lie in the layout's build folder, so that a run in another folder, such as the
# constraint guards' bad cases, leaves the stamps of the main build as they are.
LAYOUT_BUILD ?= $(CHECKOUT)/build/layout
STAMPS := $(abspath $(LAYOUT_BUILD))/stamps

# A rule is redone when the content of an input or its own commands change, not on a date, so
# that a new checkout beside a kept build folder redoes nothing. A stamp stands in for each
# input and for the commands, and is written again only when its text differs: the input's
# checksum, or the commands as make expands them, without the checkout's place.

# a dry run (-n or -q) writes no stamp and takes a changed one as out of date
dry_run := $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))

same = $(and $(findstring $(strip $(1)),$(strip $(2))),$(findstring $(strip $(2)),$(strip $(1))))
write = $(shell mkdir -p $(dir $(1)))$(file > $(1),$(2))$(1)
keep = $(if $(call same,$(2),$(file < $(1))),$(1),$(if $(dry_run),FORCE,$(call write,$(1),$(2))))

# The inputs of a rule are summed in one call, as path=sum words, in the form that sha1sum
# gives for its input stream. An input in the build folder is summed again once a rule has
# built it. A missing source stops make, which would otherwise pass over a pattern rule with
# a missing input and take its target as done.
checksums = $(if $(1),$(shell sha1sum $(1) 2>/dev/null | sed 's/^\([0-9a-f]*\)  \(.*\)/\2=\1/'))
stamp = $(STAMPS)/$(patsubst $(CHECKOUT)/%,%,$(1)).sum
summed = $(if $(2),$(call keep,$(call stamp,$(1)),$(2)  -),$(if $(filter $(CHECKOUT)/build/%,$(1)),$(call stamp,$(1)),$(error $(1) is missing)))
sum_each = $(foreach input,$(1),$(call summed,$(input),$(patsubst $(input)=%,%,$(filter $(input)=%,$(2)))))
content = $(call sum_each,$(abspath $(1)),$(call checksums,$(abspath $(1))))

commands = $(call keep,$(STAMPS)/commands/$(1),$(subst $(CHECKOUT)/,,$(2)))

$(STAMPS)/build/%.sum: $(CHECKOUT)/build/%
	@mkdir -p $(@D)
	@sha1sum < $< | cmp -s - $@ 2>/dev/null || sha1sum < $< > $@

.PHONY: FORCE
FORCE:
