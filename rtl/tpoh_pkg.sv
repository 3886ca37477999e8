// Shared link constants

package tpoh_pkg;

  // Link word types
  localparam logic [3:0] TYPE_HO_RECORD = 4'h1;
  localparam logic [3:0] TYPE_VT_RECORD = 4'h2;
  localparam logic [3:0] TYPE_WRITE = 4'h3;
  localparam logic [3:0] TYPE_READ = 4'h4;

  // Configuration targets
  localparam logic [3:0] TARGET_HO_CFG = 4'h0;
  localparam logic [3:0] TARGET_LABEL = 4'h1;
  localparam logic [3:0] TARGET_J1 = 4'h2;
  localparam logic [3:0] TARGET_J2 = 4'h3;
  localparam logic [3:0] TARGET_IDENTITY = 4'hf;

  // Band update operations
  localparam logic [1:0] OP_VT_FIELDS = 2'd0;
  localparam logic [1:0] OP_HO_REMOTE = 2'd1;
  localparam logic [1:0] OP_HO_CFG_WRITE = 2'd2;
  localparam logic [1:0] OP_HO_CFG_READ = 2'd3;

  // Commands from the decoder to the merge dispatch
  localparam logic [2:0] CMD_HO_RECORD = 3'd0;
  localparam logic [2:0] CMD_VT_RECORD = 3'd1;
  localparam logic [2:0] CMD_HO_CFG_WRITE = 3'd2;
  localparam logic [2:0] CMD_LABEL_WRITE = 3'd3;
  localparam logic [2:0] CMD_HO_CFG_READ = 3'd4;

  localparam int SLOTS = 48;
  localparam int VTS = 28;

  // Count the data words that follow a write header
  function automatic logic [1:0] write_data_words(input logic [3:0] target);
    case (target)
      TARGET_HO_CFG: return 2'd1;
      TARGET_LABEL: return 2'd1;
      TARGET_J1: return 2'd2;
      TARGET_J2: return 2'd2;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic slot_ok(input logic [5:0] slot);
    return slot < 6'(SLOTS);
  endfunction

  function automatic logic vt_ok(input logic [4:0] vt);
    return vt < 5'(VTS);
  endfunction

endpackage
