# vectors of the 950 MHz grade for the patched top of release 1.1, written by the patched generator at the grade's
# clk period. The generator runs from a copy of its own with eco/grade_950.patch on top, which aims the FREEZE writes
# of freeze_meet at 1.052 ns and lets the reads between two window ends finish. It changes nothing at 1.176 ns
GRADE_RESULTS := $(BUILD)/mlse_top_950
GRADE_SOURCE := $(GRADE_RESULTS)/source
GRADE_CASES := $(GRADE_RESULTS)/cases
GRADE_CLK_NS := 1.052
GRADE_PATCH := eco/grade_950.patch
GRADE_MODEL := model/generate.py model/mlse_model.py doc/interface.rst

$(addprefix $(FREEZE_SOURCE)/,$(GRADE_MODEL)): $(FREEZE_SOURCE)/patched ;

$(eval $(call content_stamp,$(GRADE_RESULTS)/cases.sum,$(GRADE_PATCH) $(addprefix $(FREEZE_SOURCE)/,$(GRADE_MODEL)),--clk-ns $(GRADE_CLK_NS)))
$(GRADE_CASES)/README.rst: $(GRADE_RESULTS)/cases.sum | $(FREEZE_SOURCE)/patched
	rm -rf $(GRADE_SOURCE) $(GRADE_CASES)
	mkdir -p $(GRADE_SOURCE)
	tar cf - -C $(FREEZE_SOURCE) $(GRADE_MODEL) | tar xf - -C $(GRADE_SOURCE)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(GRADE_SOURCE) < $(GRADE_PATCH) > $(GRADE_RESULTS)/patch.log
	python3 $(GRADE_SOURCE)/model/generate.py --clk-ns $(GRADE_CLK_NS) --out $(GRADE_CASES) > $(GRADE_RESULTS)/generate.log 2>&1 \
	  || { tail -20 $(GRADE_RESULTS)/generate.log; exit 1; }

.PHONY: grade-vectors
grade-vectors: $(GRADE_CASES)/README.rst
