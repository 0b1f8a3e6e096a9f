FOUR_STATE_OUT ?= build/four_state/rtl
FOUR_STATE_REPLACE ?=

.PHONY: four-state

# four-state run of the top RTL; FOUR_STATE_REPLACE names files that stand in for design files of the same name
four-state:
	tb/four_state/four_state.sh $(FOUR_STATE_OUT) $(FOUR_STATE_REPLACE)
