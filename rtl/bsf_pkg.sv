// Constants shared by the top level and the channel partition.
`ifndef BSF_COLUMNS
`define BSF_COLUMNS 16
`endif

package bsf_pkg;

  localparam int COLUMNS = `BSF_COLUMNS;  // resampler columns, 12 to 16
  localparam int CHANNELS = 4;
  localparam int PIXEL_BITS = 4;
  localparam int WORD_PIXELS = 16;
  localparam int WORD_BITS = 64;
  localparam int RING_WORDS = 512;         // per half
  localparam int ROWS_PER_FRAME = 128;     // per half
  localparam int CORNER_DELAY = 16;        // rows
  localparam int SCAN_CHAINS_CHANNEL = 12;
  localparam int SCAN_CHAINS_TOP = 16;
  localparam logic [31:0] BLOCK_ID = 32'hB5F0_0002;
  localparam logic [31:0] SYNC_PATTERN = 32'h1ACF_FC1D;

endpackage
