package txd_pkg;

  // The first placement with four decoders held 64,554 cells without taps,
  // so three come nearer the planned 52,000.
  localparam int DECODERS = 3;

  localparam int SLOTS = 256;
  localparam int SLOT_BITS = 8;
  localparam int SETS = 32;
  localparam int SET_BITS = 5;
  localparam int CLASSES = 4;
  localparam int BANKS = 8;
  localparam int BANK_BITS = 64;
  localparam int TAG_ARRAY_BITS = 46;
  localparam int TAG_WAY_BITS = 23;
  localparam int TAG_BITS = 21;
  localparam int TEXELS = 8;
  localparam int LEVEL_BITS = 4;
  localparam int COORD_BITS = 14;
  localparam int BLOCK_COORD_BITS = 12;
  localparam int PASS_QUEUE_DEPTH = 32;
  localparam int MISS_FIFO_DEPTH = 16;

  // Beats issued and not yet taken by the filter unit. The output register
  // and four skid entries cover the five cycles from a bank read to the
  // return of its credit.
  localparam int BEAT_CREDITS = 5;
  localparam int MACROS = 12;

  // register map
  localparam logic [3:0] REG_FORMAT = 4'h0;
  localparam logic [3:0] REG_INVALIDATE = 4'h1;
  localparam logic [3:0] REG_STATUS = 4'h2;

  localparam logic FORMAT_RGB8 = 1'b0;
  localparam logic FORMAT_RGBA8 = 1'b1;

  // Both functions take whole block coordinates and use only the bits that
  // the set or the tag needs.
  /* verilator lint_off UNUSEDSIGNAL */

  // tag array set: block coordinate bits 5:1 of x and y folded together
  function automatic logic [SET_BITS-1:0] block_set(input logic [BLOCK_COORD_BITS-1:0] bx,
                                                    input logic [BLOCK_COORD_BITS-1:0] by);
    return bx[5:1] ^ by[5:1];
  endfunction

  // tag: everything the class and set do not already fix
  function automatic logic [TAG_BITS-1:0] block_tag(input logic [LEVEL_BITS-1:0] level,
                                                    input logic [BLOCK_COORD_BITS-1:0] bx,
                                                    input logic [BLOCK_COORD_BITS-1:0] by);
    return {level, bx[11:1], by[11:6]};
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

endpackage
