# ===========================================================================
# tests.mk : the project's own checks on good and bad inputs
# ===========================================================================

# Each folder of tests/cases holds a case.mk that adds its name to
# TEST_CASES and defines the target test-NAME. The cases are read into the
# same make as the build, so a name that a case defines must not be one of
# the build's own; the target checks that first. That target runs one check
# on the good input, which must pass, and on each bad input, which must fail
# for the reason stated beside it.
TEST_DIR    = $(BUILD)/tests
TEST_CASES :=
comma      := ,

# $(call expect_pass,NAME,COMMAND): COMMAND must exit 0
expect_pass = mkdir -p $(TEST_DIR)/logs; \
  if ( $(2) ) > $(TEST_DIR)/logs/$(1).log 2>&1; then echo "  good input passed: $(1)"; \
  else echo "  good input FAILED: $(1), log $(TEST_DIR)/logs/$(1).log"; tail -n 15 $(TEST_DIR)/logs/$(1).log; exit 1; fi

# $(call expect_fail,NAME,COMMAND,PATTERN): COMMAND must exit non-zero and
# print a line that matches the extended regular expression PATTERN
expect_fail = mkdir -p $(TEST_DIR)/logs; \
  if ( $(2) ) > $(TEST_DIR)/logs/$(1).log 2>&1; then \
    echo "  bad input PASSED: $(1), log $(TEST_DIR)/logs/$(1).log"; exit 1; \
  elif grep -Eq -- '$(3)' $(TEST_DIR)/logs/$(1).log; then echo "  bad input failed as expected: $(1)"; \
  else echo "  bad input failed for another reason: $(1), expected /$(3)/"; tail -n 15 $(TEST_DIR)/logs/$(1).log; exit 1; fi

# $(call expect_miss,NAME,COMMAND): a bad input that the check is known to
# accept, listed in tests/README.rst. The case fails once the check rejects
# it, so that the list stays true.
expect_miss = mkdir -p $(TEST_DIR)/logs; \
  if ( $(2) ) > $(TEST_DIR)/logs/$(1).log 2>&1; then echo "  listed miss, bad input accepted: $(1)"; \
  else echo "  listed miss now rejected: $(1), move it to the failing inputs"; tail -n 15 $(TEST_DIR)/logs/$(1).log; exit 1; fi

-include $(wildcard $(ROOT)/tests/cases/*/case.mk)

.PHONY: tests
tests:
	@test -n "$(strip $(TEST_CASES))" || { echo "no test cases found"; exit 1; }
	@clash=0; \
	for name in $$(sed -n 's/^\(define  *\)\{0,1\}\([A-Za-z_][A-Za-z0-9_]*\) *[:?]\{0,1\}=.*/\2/p; s/^define  *\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' \
	            $(ROOT)/tests/cases/*/case.mk | sort -u); do \
	  if grep -Eq "^(export +|define +)?$$name *([:?]?=|$$)" $(ROOT)/Makefile $(ROOT)/mk/*.mk $(ROOT)/tools/*.mk; then \
	    echo "FAIL  a case defines $$name, which the build's own makefiles define too"; clash=1; \
	  fi; \
	done; \
	exit $$clash
	@status=0; passed=0; failed=0; \
	for name in $(TEST_CASES); do \
	  echo "test-$$name"; \
	  if $(MAKE) --no-print-directory test-$$name; then passed=$$((passed + 1)); \
	  else echo "FAIL  test-$$name"; failed=$$((failed + 1)); status=1; fi; \
	done; \
	echo "$$passed test cases passed, $$failed failed"; \
	exit $$status
