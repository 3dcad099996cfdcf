/* AO33 whose function lost a term: the name and the function disagree */
library (cells_misread) {
  cell (AO33x2_ASAP7_75t_R) {
    area : 0.2;
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (Y) { direction : output; function : "(A1 * A2) + (B1 * B2)"; }
  }
}
