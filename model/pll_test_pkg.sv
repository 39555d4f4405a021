package pll_test_pkg;

  // while set, the pll model drops lock and stops its multiplied clock
  bit unlock_request = 1'b0;

endpackage
