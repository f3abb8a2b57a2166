// Core side of the gain access crossing: routes one access to its engine through the stations.
module gain_access_core (
  input  logic            clk,
  input  logic            reset_n,

  // from the fabric side
  input  logic            fabric_request,
  input  logic [2:0]      fabric_engine,
  input  logic [7:0]      fabric_word,
  input  logic            fabric_write,
  input  logic [31:0]     fabric_wdata,
  output logic            acknowledge,
  output logic            refused,           // held while the acknowledge is high
  output logic [31:0]     rdata,

  // engines, through the stations
  output logic [7:0]      cfg_valid,
  output logic            cfg_write,
  output logic [7:0]      cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [7:0]      cfg_done,
  input  logic [7:0]      cfg_refused,
  input  logic [1:0][31:0] cfg_rdata          // west, east column; only the answering engine's
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_BUSY,
    ACCESS_HOLD
  } access_t;

  access_t    state;
  access_t    state_next;
  logic       request;
  logic       armed;
  logic       start;
  logic       done;
  logic [2:0] engine;

  // REQUEST
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (fabric_request),
    .q     (request)
  );

  assign start = (state == ACCESS_IDLE) && request && armed;
  assign done = (state == ACCESS_BUSY) && cfg_done[engine];

  always_comb begin
    state_next = state;
    if (start) begin
      state_next = ACCESS_BUSY;
    end else if (done) begin
      state_next = ACCESS_HOLD;
    end else if ((state == ACCESS_HOLD) && !request) begin
      state_next = ACCESS_IDLE;
    end
  end

  // An access that the fabric abandons (hresetn) still runs to its end, and the acknowledge stays
  // high meanwhile so that the fabric holds back its next request.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= ACCESS_IDLE;
      armed <= 1'b0;
      acknowledge <= 1'b0;
      cfg_valid <= '0;
    end else begin
      state <= state_next;
      if (!request) begin
        armed <= 1'b1;
      end
      acknowledge <= (state_next == ACCESS_HOLD) || ((state_next == ACCESS_BUSY) && !request);
      for (int e = 0; e < 8; e++) begin
        cfg_valid[e] <= start && (fabric_engine == 3'(e));
      end
    end
  end

  // ACCESS CAPTURE
  always_ff @(posedge clk) begin
    if (start) begin
      engine <= fabric_engine;
      cfg_write <= fabric_write;
      cfg_addr <= fabric_word;
      cfg_wdata <= fabric_wdata;
    end
  end

  // RESPONSE
  // No reset, so that a core reset cannot change the data while the fabric may be taking it.
  always_ff @(posedge clk) begin
    if (done) begin
      refused <= cfg_refused[engine];
      rdata <= cfg_rdata[0] | cfg_rdata[1];
    end
  end

endmodule
