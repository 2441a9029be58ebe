// Request and acknowledge crossing

module ldc_cdc_handshake (
  input  logic clk_apb,
  input  logic apb_reset_n,
  input  logic apb_core_reset_n,
  input  logic apb_start,
  output logic apb_pending,
  output logic apb_done,
  input  logic clk_core,
  input  logic core_reset_n,
  input  logic core_apb_reset_n,
  output logic core_request,
  input  logic core_done
);

  logic apb_clear;
  logic apb_request;
  logic apb_acknowledge;

  logic core_clear;
  logic core_request_synced;
  logic core_acknowledge;

  // Raise the request once the last acknowledge has fallen
  assign apb_clear = !apb_reset_n || !apb_core_reset_n;
  assign apb_done = apb_request && apb_acknowledge && !apb_clear;

  always_ff @(posedge clk_apb) begin
    if (apb_clear) begin
      apb_pending <= 1'b0;
      apb_request <= 1'b0;
    end else if (apb_done) begin
      apb_pending <= 1'b0;
      apb_request <= 1'b0;
    end else begin
      apb_pending <= apb_pending || apb_start;
      apb_request <= apb_request || (apb_pending && !apb_acknowledge);
    end
  end

  ldc_sync u_request_sync (
    .clk(clk_core),
    .data_in(apb_request),
    .data_out(core_request_synced)
  );

  // Hold the request until the core is done, then acknowledge
  assign core_clear = !core_reset_n || !core_apb_reset_n;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      core_request <= 1'b0;
      core_acknowledge <= 1'b0;
    end else if (core_request) begin
      core_request <= !core_done;
      core_acknowledge <= core_done;
    end else if (core_acknowledge) begin
      core_acknowledge <= core_request_synced;
    end else begin
      core_request <= core_request_synced;
    end
  end

  ldc_sync u_acknowledge_sync (
    .clk(clk_apb),
    .data_in(core_acknowledge),
    .data_out(apb_acknowledge)
  );

endmodule
