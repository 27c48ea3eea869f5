// ----------------------------------------------------------------------
// bejar_pkg.sv: shared widths, fields and queue sizes
// ----------------------------------------------------------------------

package bejar_pkg;

  // Ports and beats
  localparam int NUM_PORTS         = 4;
  localparam int DATA_W            = 256;
  localparam int BEAT_W            = 288;
  localparam int MAX_PAYLOAD_BEATS = 8;

  // Sideband fields of a 288-bit beat
  localparam int SOP_BIT    = 256;
  localparam int EOP_BIT    = 257;
  localparam int ABORT_BIT  = 258;
  localparam int CLS_LSB    = 259;
  localparam int DEST_LSB   = 261;
  localparam int LOOKUP_BIT = 263;

  // Traffic classes
  localparam logic [1:0] CLS_P   = 2'd0;
  localparam logic [1:0] CLS_NP  = 2'd1;
  localparam logic [1:0] CLS_CPL = 2'd2;

  // Link credit counters
  localparam int HDR_CREDIT_W  = 8;
  localparam int DATA_CREDIT_W = 12;
  localparam int FC_W          = 60;
  localparam int FC_PH_LSB     = 0;
  localparam int FC_PD_LSB     = 8;
  localparam int FC_NPH_LSB    = 20;
  localparam int FC_NPD_LSB    = 28;
  localparam int FC_CPLH_LSB   = 40;
  localparam int FC_CPLD_LSB   = 48;

  // Non-posted admission credits per source and destination
  localparam int ADMIT_CREDITS = 8;

  // Egress credits per destination: FIFO depth plus input buffer
  localparam int EGRESS_CREDITS = 10;

  // Queue split per source at each destination
  localparam int HDR_Q_P    = 6;
  localparam int HDR_Q_NP   = 8;
  localparam int HDR_Q_CPL  = 7;
  localparam int DATA_Q_P   = 17;
  localparam int DATA_Q_NP  = 8;
  localparam int DATA_Q_CPL = 17;

  // Tag table
  localparam int TAG_ENTRIES = 64;
  localparam int TAG_GEN_W   = 2;

  // Scan chains
  localparam int PORT_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS  = 28;

  // Configuration shadow of one port
  typedef struct packed {
    logic        window_enable;
    logic        bus_enable;
    logic [43:0] base;
    logic [43:0] limit;
    logic [7:0]  secondary;
    logic [7:0]  subordinate;
    logic        engine_id_written;
    logic [15:0] engine_id;
  } shadow_t;

  // Configuration bus: register number within a port's block
  localparam logic [2:0] CFG_MEM_BASE_LO  = 3'd0;
  localparam logic [2:0] CFG_MEM_BASE_HI  = 3'd1;
  localparam logic [2:0] CFG_MEM_LIMIT_LO = 3'd2;
  localparam logic [2:0] CFG_MEM_LIMIT_HI = 3'd3;
  localparam logic [2:0] CFG_BUS_RANGE    = 3'd4;
  localparam logic [2:0] CFG_ENGINE_ID    = 3'd5;
  localparam logic [2:0] CFG_CONTROL      = 3'd6;

  // Configuration bus: ENGINE_ID words carry whether the ID was written
  localparam int CFG_ENGINE_WRITTEN_BIT = 16;

  // Configuration bus: global words
  localparam logic [4:0] CFG_CPL_TIMEOUT  = 5'h1F;
  localparam logic [4:0] CFG_REPLAY_LAST  = {2'd3, CFG_CONTROL};

  // Completion timeout tick
  localparam int          CPL_TIMEOUT_W     = 24;
  localparam logic [23:0] CPL_TIMEOUT_RESET = 24'h01_0000;

  // Register word of one shadow field group
  function automatic logic [31:0] config_word(shadow_t entry, logic [2:0] number);
    case (number)
      CFG_MEM_BASE_LO:  config_word = {entry.base[11:0], 20'b0};
      CFG_MEM_BASE_HI:  config_word = entry.base[43:12];
      CFG_MEM_LIMIT_LO: config_word = {entry.limit[11:0], 20'b0};
      CFG_MEM_LIMIT_HI: config_word = entry.limit[43:12];
      CFG_BUS_RANGE:    config_word = {16'b0, entry.subordinate, entry.secondary};
      CFG_ENGINE_ID:    config_word = {15'b0, entry.engine_id_written, entry.engine_id};
      CFG_CONTROL:      config_word = {30'b0, entry.bus_enable, entry.window_enable};
      default:          config_word = 32'b0;
    endcase
  endfunction

  // Shadow entry after a register write
  function automatic shadow_t config_update(shadow_t entry, logic [2:0] number, logic [31:0] word);
    config_update = entry;
    case (number)
      CFG_MEM_BASE_LO:  config_update.base[11:0]   = word[31:20];
      CFG_MEM_BASE_HI:  config_update.base[43:12]  = word;
      CFG_MEM_LIMIT_LO: config_update.limit[11:0]  = word[31:20];
      CFG_MEM_LIMIT_HI: config_update.limit[43:12] = word;
      CFG_BUS_RANGE: begin
        config_update.secondary   = word[7:0];
        config_update.subordinate = word[15:8];
      end
      CFG_ENGINE_ID: begin
        config_update.engine_id         = word[15:0];
        config_update.engine_id_written = word[CFG_ENGINE_WRITTEN_BIT];
      end
      CFG_CONTROL: begin
        config_update.window_enable = word[0];
        config_update.bus_enable    = word[1];
      end
      default: ;
    endcase
  endfunction

  // TLP header fields in a header beat
  localparam int HDR_LENGTH_LSB        = 0;
  localparam int HDR_NS_BIT            = 12;
  localparam int HDR_RO_BIT            = 13;
  localparam int HDR_IDO_BIT           = 18;
  localparam int HDR_TC_LSB            = 20;
  localparam int HDR_TYPE_LSB          = 24;
  localparam int HDR_FMT_LSB           = 29;
  localparam int HDR_FMT_DATA_BIT      = 30;
  localparam int HDR_ID_LSB            = 48;
  localparam int REQ_TAG_LSB           = 40;
  localparam int CPL_BYTE_COUNT_LSB    = 32;
  localparam int CPL_STATUS_LSB        = 45;
  localparam int CPL_LOWER_ADDRESS_LSB = 64;
  localparam int CPL_TAG_LSB           = 72;
  localparam int CPL_REQUESTER_ID_LSB  = 80;

endpackage
