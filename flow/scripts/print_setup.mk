# Read after a platform's config.mk, or after the ORFS makefile, to print the settings that check-setup judges
SETUP_VARIABLES ?= DONT_USE_CELLS CTS_BUF_LIST HOLD_BUF_CELLS FILL_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	IO_PLACER_V IO_PLACER_H

.PHONY: print-setup
print-setup:
	@$(foreach variable,$(SETUP_VARIABLES),echo '$(variable) = $(strip $($(variable)))';)
