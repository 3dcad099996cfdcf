/* hand-written cells whose names hide their class */
library (cells_disguised) {
  cell (CPLXx2_ASAP7_75t_R) {
    area : 0.2;
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (A3) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A1 * A2 * A3) + (B)"; }
  }
  cell (CPLXIx1_ASAP7_75t_SL) {
    area : 0.2;
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (B3) { direction : input; }
    pin (Y) { direction : output; function : "!((A1 + A2) * (B1 + B2 + B3))"; }
  }
  cell (PAIRx2_ASAP7_75t_R) {
    area : 0.2;
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B) { direction : input; }
    pin (C) { direction : input; }
    pin (Y) { direction : output; function : "(A1 * A2) + (B) + (C)"; }
  }
  cell (NAND2xp33_ASAP7_75t_L) {
    area : 0.1;
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A * B)"; }
  }
}
