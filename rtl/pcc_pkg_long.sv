// Tridymite-PCC package of the long-window derivative: a 1024-word reference
// window on the two-port 1024x32 SRAM. Every other constant is the base
// product's.

package pcc_pkg;

  // Complex taps per lane, accepted from 16 to 32
  parameter int TAPS = 16;

  // Complex multiply-accumulates per cycle in the replica and in the update
  localparam int MACS = (TAPS + 11) / 12;

  // Words of each lane's reference window: 512, or 1024 in the long-window
  // derivative, whose own package file sets it
  parameter int WINDOW_WORDS = 1024;

  // Bits of a window address
  localparam int WINDOW_BITS = $clog2(WINDOW_WORDS);

  localparam int FRAME_CYCLES = 12;
  localparam int LANES = 4;

endpackage
