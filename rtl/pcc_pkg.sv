// Tridymite-PCC package

package pcc_pkg;

  // Complex taps per lane, accepted from 16 to 32
  parameter int TAPS = 16;

  // Complex multiply-accumulates per cycle in the replica and in the update
  localparam int MACS = (TAPS + 11) / 12;

  localparam int FRAME_CYCLES = 12;
  localparam int LANES = 4;

endpackage
