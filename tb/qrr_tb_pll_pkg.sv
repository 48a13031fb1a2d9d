// Lock of the testbench's PLL model, shared with the testbench
package qrr_tb_pll_pkg;

  // The model drops its lock at the next reference edge while this is set
  bit lock_drop_request = 0;

  // Lock as the model drives it
  bit pll_locked = 0;

endpackage
