// Fabric side of the gain access crossing.
module gain_access_fabric (
  input  logic        hclk,
  input  logic        hresetn,

  // bus side
  input  logic        gain_address,      // address phase of an accepted GAIN access
  input  logic [12:2] haddr,
  input  logic        hwrite,
  input  logic        gain_start,        // data phase, write data on hwdata
  input  logic [31:0] hwdata,
  input  logic        gain_abandon,
  output logic        gain_complete,
  output logic        gain_refused,
  output logic        gain_write,
  output logic [31:0] gain_rdata,

  // to the core, held while the request is high
  output logic        request,
  output logic [2:0]  engine,
  output logic [7:0]  word,
  output logic [31:0] wdata,
  input  logic        core_acknowledge,
  input  logic        core_refused,
  input  logic [31:0] core_rdata
);

  logic acknowledge;
  logic launch;

  // ACKNOWLEDGE
  sync_2ff u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_acknowledge),
    .q     (acknowledge)
  );

  // ACCESS
  // Window 0x1000 + 0x400 e maps haddr[12:10] = e + 4 (mod 8). These registers keep no reset,
  // so hresetn never changes an access that the core may be taking at that moment.
  always_ff @(posedge hclk) begin
    if (gain_address) begin
      engine <= {!haddr[12], haddr[11:10]};
      word <= haddr[9:2];
      gain_write <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (gain_start) begin
      wdata <= hwdata;
    end
  end

  // HANDSHAKE
  // The request waits for the acknowledge of the previous access to fall, which after hresetn
  // also covers an access that the core is still finishing.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      launch <= 1'b0;
      request <= 1'b0;
      gain_complete <= 1'b0;
    end else begin
      gain_complete <= request && acknowledge && !gain_abandon;
      if (gain_start) begin
        launch <= 1'b1;
      end else if (gain_abandon) begin
        launch <= 1'b0;
      end else if (launch && !request && !acknowledge) begin
        launch <= 1'b0;
      end
      if (gain_abandon) begin
        request <= 1'b0;
      end else if (launch && !request && !acknowledge) begin
        request <= 1'b1;
      end else if (request && acknowledge) begin
        request <= 1'b0;
      end
    end
  end

  // RESPONSE CAPTURE
  always_ff @(posedge hclk) begin
    if (request && acknowledge) begin
      gain_refused <= core_refused;
      gain_rdata <= core_rdata;
    end
  end

endmodule
