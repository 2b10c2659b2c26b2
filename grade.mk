# ----------------------------------------------------------------------------
# grade.mk: the 111 MHz grade (release 2.0), built in a tree of its own
# ----------------------------------------------------------------------------
#
# The grade is deferred, and neither make signoff nor CI builds it. Its
# changes stand apart, in grade/, as files at the same paths as the ones they
# replace. The grade is built in $(GRADE): a copy of this tree with grade/
# laid over it, where the same Makefile, flow and checks run with the grade's
# files. Inside that tree GRADE_TREE is set, and these targets are not
# defined.

ifndef GRADE_TREE

GRADE        := $(BUILD)/grade
GRADE_CONFIG := signoff/mcdi_111.toml
GRADE_RTL    := $(GRADE)/rtl

# Git commands in the tree, such as the hand-off manifest's, read this
# repository
GRADE_MAKE    = GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) \
                $(MAKE) --no-print-directory -C $(GRADE) GRADE_TREE=1 THREADS=$(THREADS) HANDOFF_RELEASE=2.0

.PHONY: grade-tree
grade-tree:
	mkdir -p $(GRADE)
	rsync -a --delete --exclude /build --exclude /.git --exclude /grade --exclude /runs --exclude __pycache__ ./ $(GRADE)/
	rsync -a --exclude README.rst grade/ $(GRADE)/

# Any target of the Makefile, made in the grade's tree: make grade-final,
# make grade-flow-gate, and so on
grade-%: grade-tree
	$(GRADE_MAKE) $*

# The grade's layout, its views and picture, in one make of the tree, so
# that a parallel make never runs two makes in it at once
.PHONY: grade-build
grade-build: grade-tree
	$(GRADE_MAKE) sramslew sramslew-views image-sramslew

# Sign-off runs of the grade's configuration, from this folder
.PHONY: grade-early grade-signoff-quick grade-mutants
grade-early: grade-place
	signoff run $(GRADE_CONFIG) --early $(GRADE)/build/place/3_place.def --out $(BUILD)/signoff/early_111

grade-signoff-quick:
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff/quick_111

grade-mutants:
	signoff run $(GRADE_CONFIG) --only mutants --out $(BUILD)/signoff/mutants_111

endif
