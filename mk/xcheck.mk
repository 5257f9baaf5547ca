.PHONY: xcheck

# four-state run of the top after reset
xcheck:
	scripts/sim_x_check.sh
