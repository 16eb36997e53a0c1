// Register bridge operations

package pcc_regs_pkg;

  // Operations that cross from pclk to clk_dsp
  localparam logic [4:0] OpSettings      = 5'd0;
  localparam logic [4:0] OpReadId        = 5'd1;
  localparam logic [4:0] OpReadSeed      = 5'd2;
  localparam logic [4:0] OpReadSeedFrame = 5'd3;
  localparam logic [4:0] OpReadStatus    = 5'd4;
  localparam logic [4:0] OpClearStatus   = 5'd5;
  localparam logic [4:0] OpReadFrame     = 5'd6;
  localparam logic [4:0] OpWriteFrame    = 5'd7;
  localparam logic [4:0] OpReadPosition  = 5'd8;
  localparam logic [4:0] OpReadPhase     = 5'd9;
  localparam logic [4:0] OpReadLate      = 5'd10;
  localparam logic [4:0] OpClearLate     = 5'd11;
  localparam logic [4:0] OpReadCommand   = 5'd12;
  localparam logic [4:0] OpWriteCommand  = 5'd13;
  localparam logic [4:0] OpReadStamp     = 5'd14;
  localparam logic [4:0] OpWriteStamp    = 5'd15;
  localparam logic [4:0] OpReadState     = 5'd16;
  localparam logic [4:0] OpReadDiscard   = 5'd17;
  localparam logic [4:0] OpArmSnapshot   = 5'd18;
  localparam logic [4:0] OpReadSnapshot  = 5'd19;
  localparam logic [4:0] OpReadPower     = 5'd20;

  // Reset values of the settings
  localparam logic [31:0] LoopLagReset     = 32'h0008_0000;
  localparam logic [4:0]  LaneMainTapReset = 5'd12;

endpackage
