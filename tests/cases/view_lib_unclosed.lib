/* A view whose last pin group never closes, for flow/test_view_lib.tcl. */
library (test_view) {
  cell ("test_view") {
    pin("data_in") {
      direction : input;
