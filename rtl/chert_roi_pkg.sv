// ============================================================================
// chert_roi_pkg.sv : sizes, token layout and shared helpers
// ============================================================================

package chert_roi_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LANES         = 4;
  localparam int PARTS         = 4 / LANES;
  localparam int PIXELS        = 4;
  localparam int BANKS         = 4;
  localparam int SUM_WIDTH     = 32;
  localparam int BANK_WIDTH    = 28;

  // ==========================================================================
  // Token kinds
  // ==========================================================================

  localparam logic [1:0] KIND_BEAT  = 2'd0;
  localparam logic [1:0] KIND_DRAIN = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;

  // ==========================================================================
  // Token travelling beside the data
  // ==========================================================================

  typedef struct packed {
    logic [1:0]            kind;
    logic [1:0]            part;
    logic [BANKS-1:0]      bank_valid;
    logic [BANKS-1:0][7:0] word;
  } token_t;

  function automatic logic token_reads(token_t token, int bank);
    logic [BANKS-1:0] bank_valid;

    bank_valid = token.bank_valid;
    return (token.kind == KIND_DRAIN) || ((token.kind == KIND_BEAT) && bank_valid[bank]);
  endfunction

  function automatic logic token_writes(token_t token, int bank);
    logic [BANKS-1:0] bank_valid;

    bank_valid = token.bank_valid;
    return (token.kind != KIND_BEAT) || bank_valid[bank];
  endfunction

  function automatic logic token_is_beat(token_t token);
    return token.kind == KIND_BEAT;
  endfunction

endpackage
