# ----------------------------------------------------------------------------
# grade.mk: the 111 MHz grade (release 2.0), built in a tree of its own
# ----------------------------------------------------------------------------
#
# Releases 1.0 to 1.2 must rebuild to their released checksums, so nothing
# that their builds read may change. The grade's changes therefore stand
# apart, in grade/, as files at the same paths as the ones they replace. The
# grade is built in $(GRADE): a copy of this tree with grade/ laid over it,
# where the same Makefile, flow and checks run with the grade's files. Inside
# that tree GRADE_TREE is set, and these targets are not defined.

ifndef GRADE_TREE

GRADE       := $(BUILD)/grade
GRADE_MAKE   = $(MAKE) --no-print-directory -C $(GRADE) GRADE_TREE=1 THREADS=$(THREADS)

.PHONY: grade-tree
grade-tree:
	mkdir -p $(GRADE)
	rsync -a --delete --exclude /build --exclude /.git --exclude /grade --exclude /runs --exclude __pycache__ ./ $(GRADE)/
	rsync -a --exclude README.rst grade/ $(GRADE)/

# Any target of the Makefile, made in the grade's tree: make grade-final,
# make grade-flow-gate, and so on
grade-%: grade-tree
	$(GRADE_MAKE) $*

endif
