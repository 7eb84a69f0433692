// ==========================================================================
// chert_roi_reg_port.sv : register port crossing from reg_clk to clk
// ==========================================================================

module chert_roi_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n_raw,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [14:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        access_valid,
  output logic        access_write,
  output logic [14:0] access_addr,
  output logic [31:0] access_wdata,
  output logic        access_pending,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  // --------------------------------------------------------------------------
  // Crossing signals
  // --------------------------------------------------------------------------

  logic        request;
  logic        request_synced;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        core_reset_released;
  logic        core_running;

  logic        payload_write;
  logic [14:0] payload_addr;
  logic [31:0] payload_wdata;
  logic        response_error;
  logic [31:0] response_rdata;

  // --------------------------------------------------------------------------
  // Register clock domain
  // --------------------------------------------------------------------------

  // Core-reset flag
  // The flag chain is reset by the raw rst_n and so changes at any time.
  // Only its copy through the two flops below, which rst_n never touches,
  // steers the port.
  chert_roi_reset_sync u_core_reset_flag (
    .clk        (reg_clk),
    .rst_n_raw  (core_rst_n_raw),
    .test_mode  (test_mode),
    .rst_n_sync (core_reset_released)
  );

  chert_roi_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_running_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (core_reset_released),
    .q     (core_running)
  );

  // Acknowledge synchroniser, reset to busy
  chert_roi_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // Transfer control
  logic host_holding;
  logic port_idle;
  logic transfer_start;
  logic refuse_idle;
  logic refuse_pending;
  logic answer_from_core;
  logic answer;
  logic answer_error;
  logic answer_read;

  assign port_idle        = !request && !acknowledge_synced && !host_holding;
  assign transfer_start   = port_idle && reg_req && core_running;
  assign refuse_idle      = port_idle && reg_req && !core_running;
  assign refuse_pending   = request && !core_running;
  assign answer_from_core = request && core_running && acknowledge_synced;
  assign answer           = refuse_idle || refuse_pending || answer_from_core;
  assign answer_error     = refuse_idle || refuse_pending || (answer_from_core && response_error);
  assign answer_read      = answer_from_core && !response_error && !payload_write;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request      <= 1'b0;
      host_holding <= 1'b0;
      reg_ack      <= 1'b0;
      reg_err      <= 1'b0;
    end else begin
      request      <= transfer_start || (request && !answer);
      host_holding <= answer || (host_holding && reg_req);
      reg_ack      <= answer;
      reg_err      <= answer_error;
    end
  end

  // Payload holding registers
  logic payload_clock;

  chert_roi_clock_gate u_payload_gate (
    .clk_in      (reg_clk),
    .enable      (transfer_start),
    .test_enable (scan_en),
    .clk_out     (payload_clock)
  );

  // Left without reset to keep a port reset from changing a word that the core may be sampling.
  always_ff @(posedge payload_clock) begin
    payload_write <= reg_we;
    payload_addr  <= reg_addr;
    payload_wdata <= reg_wdata;
  end

  // Read data output
  logic rdata_clock;

  chert_roi_clock_gate u_rdata_gate (
    .clk_in      (reg_clk),
    .enable      (answer),
    .test_enable (scan_en),
    .clk_out     (rdata_clock)
  );

  always_ff @(posedge rdata_clock or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (answer_read) begin
      reg_rdata <= response_rdata;
    end else begin
      reg_rdata <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Core clock domain
  // --------------------------------------------------------------------------

  // Request synchroniser, reset to busy
  chert_roi_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // Access control
  // A request that drops while its access runs was abandoned by a port
  // reset. Its acknowledge is then withheld, because a request that rises
  // again in the meantime is a new transfer.
  logic request_armed;
  logic access_abandoned;
  logic core_start;
  logic acknowledge_load;

  assign core_start       = request_armed && request_synced;
  assign acknowledge_load = access_pending && access_done && request_synced && !access_abandoned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_armed    <= 1'b0;
      access_abandoned <= 1'b0;
      access_valid     <= 1'b0;
      access_pending   <= 1'b0;
      acknowledge      <= 1'b0;
    end else begin
      request_armed    <= !core_start && (request_armed
                                          || (!access_pending && !request_synced)
                                          || (access_pending && access_done && !acknowledge_load));
      access_abandoned <= !core_start && (access_abandoned || (access_pending && !request_synced));
      access_valid     <= core_start;
      access_pending   <= core_start || (access_pending && !access_done);
      acknowledge      <= acknowledge_load || (acknowledge && request_synced);
    end
  end

  // Payload sampled into the core
  logic access_clock;

  chert_roi_clock_gate u_access_gate (
    .clk_in      (clk),
    .enable      (core_start),
    .test_enable (scan_en),
    .clk_out     (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write <= payload_write;
    access_addr  <= payload_addr;
    access_wdata <= payload_wdata;
  end

  // Response holding registers
  logic response_clock;

  chert_roi_clock_gate u_response_gate (
    .clk_in      (clk),
    .enable      (acknowledge_load),
    .test_enable (scan_en),
    .clk_out     (response_clock)
  );

  // Left without reset to keep a core reset from changing a word that the port may be sampling.
  always_ff @(posedge response_clock) begin
    response_error <= access_error;
    response_rdata <= access_rdata;
  end

endmodule
