package wbe_tb_pkg;

  typedef enum int {
    IGNORE,                           // nothing judged
    EXACT,                            // every checked pixel as expected
    BLACK,                            // every active pixel 0
    PREFIX                            // as expected, then black to the frame's end
  } mode_e;

endpackage
