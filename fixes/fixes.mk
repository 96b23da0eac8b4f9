# Release 2.2: the ofdm_acq level at 909 ps with the mends of fixes/, laid out by the speed grade's flow
# (flow/1g25/1g25.mk) in release 2.0's outline and pins. Each target runs that flow's target of the same stage with
# this level's name, RTL copy and constraints, in build/ofdm_acq_fixes.

FIXES_NAME := $(DESIGN)_fixes

# Set this to the layout's run in runs/fixes.rst before make fixes-views-update, since the committed views name it.
FIXES_LAYOUT ?= run f3

FIXES_SETTINGS = GRADE_NAME=$(FIXES_NAME) GRADE_LABEL=fixes GRADE_TITLE='release 2.2 layout' \
  GRADE_LEVEL_SRC=$(FIXES_SRC) GRADE_SDC=$(SDC_FUNC) GRADE_VIEWS_LAYOUT='$(FIXES_LAYOUT)'
FIXES_STAGES := synth floorplan place-gpl place cts groute route eco finish views views-update views-check pins-check \
  checks-final signoff ci-flow picture pictures paths hold-classes spare-table equiv

.PHONY: fixes $(addprefix fixes-,$(FIXES_STAGES))

fixes:
	$(MAKE) --no-print-directory 1g25 $(FIXES_SETTINGS)

$(addprefix fixes-,$(FIXES_STAGES)):
	$(MAKE) --no-print-directory $(patsubst fixes-%,1g25-%,$@) $(FIXES_SETTINGS)
