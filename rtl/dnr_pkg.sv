// Shared widths, latencies and register addresses of Fowler-DNR.
package dnr_pkg;

  // FRAME GEOMETRY
  localparam int MAX_WIDTH = 256;
  localparam int MIN_WIDTH = 24;
  localparam int MIN_HEIGHT = 24;
  localparam int MIN_ROW_PERIOD = 128;
  localparam int APRON = 8;

  // SAMPLE WIDTHS
  localparam int RAW_BITS = 10;
  localparam int GAUSS_BITS = 12;
  localparam int LAP_BITS = 13;
  localparam int WEIGHT_BITS = 6;
  localparam int DIFF_BITS = 12;
  localparam int RECIP_BITS = 10;
  localparam int TABLE_ENTRIES = 32;

  // RANGE FILTER
  localparam int FILTER_LATENCY = 10;  // advances from window in to sample out

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_WIDTH = 12'h010;
  localparam logic [11:0] ADDR_HEIGHT = 12'h014;
  localparam logic [11:0] ADDR_LEVEL0 = 12'h020;
  localparam logic [11:0] ADDR_LEVEL1 = 12'h024;
  localparam logic [11:0] ADDR_LEVEL2 = 12'h028;
  localparam logic [11:0] ADDR_TABLE0 = 12'h100;
  localparam logic [11:0] ADDR_TABLE1 = 12'h120;
  localparam logic [11:0] ADDR_TABLE2 = 12'h140;
  localparam logic [31:0] ID_VALUE = 32'h444E_5201;

  // STATUS BITS
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_EARLY_SOF = 8;
  localparam int STATUS_SHORT_LINE = 9;
  localparam int STATUS_LONG_LINE = 10;
  localparam int STATUS_FRAME_DONE = 11;

endpackage
