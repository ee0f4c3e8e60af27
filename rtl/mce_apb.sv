// APB3 slave: carries each access to core_clk by a four-phase request and acknowledge.
module mce_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,          // port reset, not synchronized
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        core_rst_n,         // port reset, seen through a synchronizer
  input  logic        core_rst_sync_n,    // core reset after its synchronizer

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // APB RESET
  // The port reset is released through two synchronizers in a row. The
  // first releases the synchronizers that bring core_clk signals into
  // apb_clk; the second releases the slave two edges later, when each of
  // them has sampled its input. test_mode bypasses both.
  logic sync_rst_n;
  logic rst_n;

  mce_reset_sync u_reset_sync (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sync_rst_n)
  );

  mce_reset_sync u_slave_reset_sync (
    .clk       (apb_clk),
    .rst_n     (sync_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // SYNCHRONIZERS INTO APB_CLK
  logic core_ack_q;
  logic ack_sync;
  logic core_alive;

  mce_sync u_ack_sync (
    .clk   (apb_clk),
    .rst_n (sync_rst_n),
    .d     (core_ack_q),
    .q     (ack_sync)
  );

  mce_sync u_core_reset_sync (
    .clk   (apb_clk),
    .rst_n (sync_rst_n),
    .d     (core_rst_n),
    .q     (core_alive)
  );

  // APB SIDE
  // The request registers have no reset and load only as a request starts,
  // so a reset of this side never changes an access that the core may take.
  logic        request_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        request_write_q;
  logic [9:0]  request_address_q;
  logic [31:0] request_wdata_q;
  logic        request_start;
  logic        request_clk;
  logic        core_error_q;
  logic [31:0] core_rdata_q;

  assign request_start = apb_psel && !request_q && !pready_q && core_alive && !ack_sync;

  always_ff @(posedge apb_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else if (pready_q) begin
      if (apb_penable) begin
        pready_q <= 1'b0;
        pslverr_q <= 1'b0;
      end
    end else if (request_q) begin
      if (!core_alive) begin
        request_q <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q <= '0;
      end else if (ack_sync) begin
        request_q <= 1'b0;
        pready_q <= 1'b1;
        pslverr_q <= core_error_q;
        prdata_q <= core_rdata_q;
      end
    end else if (apb_psel && !core_alive) begin
      pready_q <= 1'b1;
      pslverr_q <= 1'b1;
      prdata_q <= '0;
    end else if (request_start) begin
      request_q <= 1'b1;
    end
  end

  // The held request has no reset and must not load during one, so this
  // gate is never opened by reset.
  mce_clock_gate u_request_gate (
    .clk         (apb_clk),
    .rst_n       (1'b1),
    .enable      (request_start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write_q <= apb_pwrite;
    request_address_q <= apb_paddr[11:2];
    request_wdata_q <= apb_pwdata;
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;

  // CORE SIDE
  logic        request_sync;
  logic        capture;
  logic        capture_clk;
  logic        access_valid_q;
  logic        access_write_q;
  logic [9:0]  access_address_q;
  logic [31:0] access_wdata_q;
  logic        result_clk;

  mce_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (request_q),
    .q     (request_sync)
  );

  assign capture = request_sync && !core_ack_q && !access_valid_q;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      access_valid_q <= 1'b0;
      core_ack_q <= 1'b0;
    end else begin
      access_valid_q <= capture;
      if (access_valid_q) begin
        core_ack_q <= 1'b1;
      end else if (!request_sync) begin
        core_ack_q <= 1'b0;
      end
    end
  end

  // The access is taken into core_clk before it is decoded, so the
  // crossing is register to register.
  mce_clock_gate u_capture_gate (
    .clk         (core_clk),
    .rst_n       (1'b1),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write_q <= request_write_q;
    access_address_q <= request_address_q;
    access_wdata_q <= request_wdata_q;
  end

  assign access_valid = access_valid_q;
  assign access_write = access_write_q;
  assign access_address = access_address_q;
  assign access_wdata = access_wdata_q;

  // Read data and error have no reset, because the APB side takes them
  // only after the acknowledge, which a core reset clears. Their gate, like
  // the capture gate, is never opened by reset, so they keep the value read
  // before one.
  mce_clock_gate u_result_gate (
    .clk         (core_clk),
    .rst_n       (1'b1),
    .enable      (access_valid_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    core_rdata_q <= access_rdata;
    core_error_q <= access_error;
  end

endmodule
