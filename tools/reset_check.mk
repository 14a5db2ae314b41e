# Four-state reset check of the top, in poppy

RESET_CHECK = $(ROOT)/tools/reset_check.sh
RESET_CHECK_DIR = $(BUILD_DIR)/checks/reset

.PHONY: reset-check

# The damaged copy drops the gating of irq with the register block's port reset, so
# irq is unknown through the power-up reset and stays high through a core reset.
reset-check:
	$(RESET_CHECK) $(RESET_CHECK_DIR)
	rm -rf $(RESET_CHECK_DIR)/damaged_rtl
	mkdir -p $(RESET_CHECK_DIR)/damaged_rtl
	cp $(ROOT)/rtl/*.sv $(RESET_CHECK_DIR)/damaged_rtl/
	sed -i 's/^\( *assign irq = \)port_rst_n & \(interrupt;\)$$/\1\2/' $(RESET_CHECK_DIR)/damaged_rtl/ktc_regs.sv
	! cmp -s $(ROOT)/rtl/ktc_regs.sv $(RESET_CHECK_DIR)/damaged_rtl/ktc_regs.sv
	! $(RESET_CHECK) $(RESET_CHECK_DIR)/damaged $(RESET_CHECK_DIR)/damaged_rtl
	grep -q '^ERROR in the window of rst_n, .*: irq not low' $(RESET_CHECK_DIR)/damaged/reset_core.log
	@echo "the reset check fails on the RTL without the gating of irq, as it must"
