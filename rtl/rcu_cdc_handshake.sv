// Register-path crossing

module rcu_cdc_handshake (
  input  logic         scan_en,

  // service side
  input  logic         svc_clk,
  input  logic         svc_rst_n,
  input  logic         svc_rst_sync_n,
  input  logic         cross_start,
  input  logic [3:0]   cross_address,
  input  logic         cross_write,
  input  logic [31:0]  cross_wdata,
  input  logic [127:0] cross_staging,
  output logic         cross_idle,
  output logic         cross_done,
  output logic [127:0] cross_response,
  output logic         cross_busy,
  output logic         core_in_reset,

  // core side
  input  logic         clk,
  input  logic         rst_sync_n,
  output logic         access_start,
  output logic [3:0]   access_address,
  output logic         access_write,
  output logic [31:0]  access_wdata,
  output logic [127:0] access_staging,
  input  logic         access_done,
  input  logic [127:0] access_response
);

  logic         request;
  logic         launch;
  logic         holding_clk;
  logic [3:0]   holding_address;
  logic         holding_write;
  logic [31:0]  holding_wdata;
  logic [127:0] holding_staging;
  logic         acknowledge_svc;
  logic         busy_svc;
  logic         core_rst_sync_n_svc;

  logic         request_core;
  logic         svc_rst_n_core;
  logic         service_in_reset;
  logic         busy;
  logic         acknowledge;
  logic         accept;
  logic         release_access;
  logic         keep_acknowledge;
  logic         capture_clk;
  logic         response_clk;
  logic [127:0] response;

  // synchronise core state into svc_clk
  rcu_sync #(
    .WIDTH (3)
  ) core_to_service (
    .clk      (svc_clk),
    .data_in  ({acknowledge, busy, rst_sync_n}),
    .data_out ({acknowledge_svc, busy_svc, core_rst_sync_n_svc})
  );

  assign core_in_reset = ~core_rst_sync_n_svc;

  // start only while the core is idle
  // The busy level covers a command that the core took before svc_rst_n cleared the request,
  // so a new request never takes that command's acknowledge for its own.
  assign cross_idle = ~request & ~acknowledge_svc & ~busy_svc;
  assign launch = cross_start & cross_idle;
  assign cross_done = request & acknowledge_svc;
  assign cross_busy = request | acknowledge_svc | busy_svc;

  always_ff @(posedge svc_clk) begin
    if (!svc_rst_sync_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (cross_done) begin
      request <= 1'b0;
    end
  end

  // hold the payload for the whole access
  // The holding register loads with the request and stays stable until the service side sees
  // busy fall, so the core can capture it at any edge after its synchronised request.
  // A load at the first edge of a service reset is harmless, because the request is cleared
  // at that edge and the core reads the register only after a request that a later launch
  // loads again.
  rcu_clock_gate holding_gate (
    .clk         (svc_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_address <= cross_address;
    holding_write <= cross_write;
    holding_wdata <= cross_wdata;
    holding_staging <= cross_staging;
  end

  // synchronise the request and the raw service reset into clk
  rcu_sync #(
    .WIDTH (2)
  ) service_to_core (
    .clk      (clk),
    .data_in  ({request, svc_rst_n}),
    .data_out ({request_core, svc_rst_n_core})
  );

  // accept a request only from a service domain out of reset
  // The flag resets to 'service in reset' so that a request flop that powers up high before
  // svc_rst_n reaches it is never taken.
  assign accept = request_core & ~busy & ~service_in_reset;
  assign release_access = acknowledge & ~request_core;

  // Keep an acknowledge through a core reset while its request is still up.
  // Cleared, it let the core perform the access again after the reset and
  // reload the response next to the service edge that reads it.
  assign keep_acknowledge = acknowledge & request_core;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      service_in_reset <= 1'b1;
      access_start <= 1'b0;
      busy <= keep_acknowledge;
      acknowledge <= keep_acknowledge;
    end else begin
      service_in_reset <= ~svc_rst_n_core;
      access_start <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (release_access) begin
        busy <= 1'b0;
      end
      if (access_done & busy) begin
        acknowledge <= 1'b1;
      end else if (release_access) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // capture the payload when the request is taken
  // A capture at the first edge of a core reset is harmless, because the reset clears
  // access_start and the held request is taken again afterwards from the same holding register.
  rcu_clock_gate capture_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_address <= holding_address;
    access_write <= holding_write;
    access_wdata <= holding_wdata;
    access_staging <= holding_staging;
  end

  // hold the response until the next access
  // A load at the first edge of a core reset is harmless, because that access loses its
  // acknowledge there and is performed again, which loads the response again before use.
  rcu_clock_gate response_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= access_response;
  end

  assign cross_response = response;

endmodule
