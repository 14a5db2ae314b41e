# Four-state reset check of the top, in poppy

RESET_CHECK = $(ROOT)/tools/reset_check.sh
RESET_CHECK_DIR = $(BUILD_DIR)/checks/reset

.PHONY: reset-check

# The damaged copy drops the reset of the irq register, so irq stays unknown for the
# first axil_clk edges after the reset.
reset-check:
	$(RESET_CHECK) $(RESET_CHECK_DIR)
	rm -rf $(RESET_CHECK_DIR)/damaged_rtl
	mkdir -p $(RESET_CHECK_DIR)/damaged_rtl
	cp $(ROOT)/rtl/*.sv $(RESET_CHECK_DIR)/damaged_rtl/
	sed -i '/^ *irq <= 1.b0;$$/d' $(RESET_CHECK_DIR)/damaged_rtl/ktc_regs.sv
	! cmp -s $(ROOT)/rtl/ktc_regs.sv $(RESET_CHECK_DIR)/damaged_rtl/ktc_regs.sv
	! $(RESET_CHECK) $(RESET_CHECK_DIR)/damaged $(RESET_CHECK_DIR)/damaged_rtl
	@echo "the reset check fails on the RTL without the reset of irq, as it must"
