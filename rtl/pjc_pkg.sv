// Oleron-PJC shared parameters

package pjc_pkg;

  // derivative length: odd, 5 to 13
  localparam int TAPS = 13;

  // neighbor samples beyond each lane edge
  localparam int NB = (TAPS - 1) / 2;
  localparam int NBW = 8 * NB;

endpackage
