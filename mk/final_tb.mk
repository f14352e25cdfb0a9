# Final revision testbench patch

FINAL_TB_EDIT := $(BUILD)/final/tb-edit

.PHONY: final-tb-edit final-tb-patch

# Start an editable copy of tb/ and model/ with the testbench patch applied
final-tb-edit:
	@test ! -e $(FINAL_TB_EDIT) || { echo "$(FINAL_TB_EDIT) exists: remove it or run make final-tb-patch"; exit 1; }
	mkdir -p $(FINAL_TB_EDIT)
	cp -r tb model $(FINAL_TB_EDIT)/
	@if test -f eco/tb.patch; then \
		echo "Applying eco/tb.patch"; \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FINAL_TB_EDIT) < eco/tb.patch || exit 1; \
	fi

# Write eco/tb.patch from the edited copy, one unified diff for each changed file
final-tb-patch:
	@test -d $(FINAL_TB_EDIT) || { echo "$(FINAL_TB_EDIT) is missing: run make final-tb-edit first"; exit 1; }
	@{ echo "Final revision testbench, written by make final-tb-patch from an edited copy of tb/ and model/"; \
	  for file in $$(cd $(FINAL_TB_EDIT) && find tb model -type f | sort); do \
	    diff -u --label a/$$file --label b/$$file $$( test -f $$file && echo $$file || echo /dev/null) \
	      $(FINAL_TB_EDIT)/$$file; \
	    test $$? -le 1 || exit 1; \
	  done; } > eco/tb.patch.new
	mv eco/tb.patch.new eco/tb.patch
	@grep -c '^+++ ' eco/tb.patch | xargs echo "Files changed:"
