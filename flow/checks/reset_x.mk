# four-state reset run in Icarus, tile and top
RESET_X_DIR ?= build/reset_x

.PHONY: reset-x reset-x-negative
reset-x:
	tb/reset_x/reset_x.sh --out $(RESET_X_DIR)

reset-x-negative:
	tb/reset_x/reset_x_negative.sh $(RESET_X_DIR)
