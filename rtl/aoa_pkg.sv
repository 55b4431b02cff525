// Shared sizes and types of the angle-of-arrival estimator
package aoa_pkg;

  // Lane array
  localparam int LANES = 8;
  localparam int PASSES = 32 / LANES;
  localparam int ROWS = 32;
  localparam int WORDS_PER_ROW = 2;

  // Antenna samples and steering elements
  localparam int ANTENNAS = 32;
  localparam int SAMPLE_BITS = 12;
  localparam int ELEMENT_BITS = 8;
  localparam int SNAPSHOT_BITS = ANTENNAS * 2 * SAMPLE_BITS;

  // Covariance store
  localparam int COV_BANKS = 8;
  localparam int COV_ADDR_BITS = 7;
  localparam int COV_WORD_BITS = 64;
  localparam int COV_COMPONENT_BITS = 32;
  localparam int CONTEXT_WORDS = 64;

  // Scan store and manifold
  localparam int SCAN_BANKS = 3;
  localparam int SCAN_ADDR_BITS = 8;
  localparam int SCAN_WORD_BITS = 384;
  localparam int SCAN_ENTRY_BITS = 24;
  localparam int SLOTS = 4;
  localparam int MFD_BANKS = 8;
  localparam int MFD_ADDR_BITS = 11;
  localparam int MFD_WORD_BITS = 128;
  localparam int POINT_BITS = ANTENNAS * 2 * ELEMENT_BITS;
  localparam int AZIMUTHS = 32;
  localparam int ELEVATIONS = 16;

  // Quadratic form
  localparam int LANE_SUM_BITS = 26;
  localparam int METRIC_BITS = 40;

  // Streams
  localparam int STREAM_BITS = 256;
  localparam int TAG_BITS = 8;
  localparam int DSP_BEATS = 128;

  // Register port
  localparam int REG_ADDR_BITS = 8;
  localparam int REG_DATA_BITS = 32;
  localparam int SCAN_CHAINS = 16;

  // Register indices
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ERRORS = 8'h03;
  localparam logic [7:0] REG_RESULTS = 8'h04;
  localparam logic [7:0] REG_MFD_ADDR = 8'h08;
  localparam logic [7:0] REG_MFD_DATA0 = 8'h09;
  localparam logic [7:0] REG_MFD_DATA1 = 8'h0A;
  localparam logic [7:0] REG_MFD_DATA2 = 8'h0B;
  localparam logic [7:0] REG_MFD_DATA3 = 8'h0C;
  localparam logic [7:0] REG_MFD_COMMIT = 8'h0D;

  localparam logic [31:0] ID_VALUE = 32'hA0A0_0000 | LANES;
  localparam logic [31:0] CONFIG_RESET = {13'd64, 4'd15, 4'd0, 5'd31, 5'd0, 1'b0};

  // Per-UE settings, latched at the UE's first snapshot
  typedef struct packed {
    logic [12:0] count;
    logic [3:0] el_max;
    logic [3:0] el_min;
    logic [4:0] az_max;
    logic [4:0] az_min;
    logic mode;
  } ue_config_t;

  // What travels with a finished matrix into its scan slot
  typedef struct packed {
    logic [7:0] tag;
    logic error;
    logic saturated;
    logic mode;
    logic [4:0] exponent;
    logic [4:0] az_min;
    logic [4:0] az_max;
    logic [3:0] el_min;
    logic [3:0] el_max;
  } slot_desc_t;

endpackage
