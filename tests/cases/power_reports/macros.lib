/* Written by tests/cases/power_reports/power_runs.py: clock pin energy of the two macros, nothing else */
library(test_macros) {
  cell(fakeregfile_128x64) {
    pin(rclk) {
      direction : input;
      clock : true;
      internal_power() {
        rise_power(scalar) { values ("1.2"); }
        fall_power(scalar) { values ("1.3"); }
      }
    }
    pin(wclk) {
      direction : input;
      clock : true;
      internal_power() {
        rise_power(scalar) { values ("1.2"); }
        fall_power(scalar) { values ("1.3"); }
      }
    }
    pin(ren_in) {
      direction : input;
      internal_power() {
        rise_power(scalar) { values ("0.013"); }
        fall_power(scalar) { values ("0.013"); }
      }
    }
  }
  cell(fakeram_256x128) {
    pin(clk) {
      direction : input;
      clock : true;
      internal_power() {
        rise_power(slew) { index_1 ("0.01, 0.2"); values ("1.4, 1.6"); }
        fall_power(slew) { index_1 ("0.01, 0.2"); values ("1.5, 1.5"); }
      }
    }
  }
}
