// AHB-Lite slave: address decode, wait states and responses.
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // bus
  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // register file
  output logic        register_write,
  output logic [2:0]  register_index,  // of the write in its data phase
  output logic [2:0]  read_index,
  input  logic [31:0] read_data,
  output logic        commit_perform,
  input  logic        commit_in_flight,
  input  logic        core_in_reset,

  // gain access
  output logic        gain_address,
  output logic        gain_start,
  output logic        gain_abandon,
  input  logic        gain_complete,
  input  logic        gain_refused,
  input  logic        gain_write,
  input  logic [31:0] gain_rdata
);

  localparam logic [2:0] INDEX_COMMIT = 3'd4;
  localparam logic [2:0] INDEX_APPLIED = 3'd5;
  localparam logic [2:0] INDEX_STATUS = 3'd7;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WRITE,
    PHASE_COMMIT,
    PHASE_GAIN_START,
    PHASE_GAIN_WAIT,
    PHASE_ERROR
  } phase_t;

  phase_t phase;

  // ADDRESS DECODE
  logic transfer;
  logic register_space;
  logic gain_space;
  logic decode_error;
  logic core_access;
  logic refuse;

  assign transfer = hsel && hready && htrans[1] && hreadyout;
  assign read_index = haddr[4:2];
  assign register_space = (haddr[15:5] == 11'd0);
  assign gain_space = (haddr[15:12] == 4'h1) || (haddr[15:12] == 4'h2);
  assign decode_error = (hsize != 3'd2)
                     || (haddr[1:0] != 2'd0)
                     || !(register_space || gain_space)
                     || (register_space && hwrite && ((read_index == INDEX_APPLIED) || (read_index == INDEX_STATUS)));
  assign core_access = gain_space || (register_space && (read_index == INDEX_COMMIT));
  assign refuse = decode_error || (core_access && core_in_reset);

  // STROBES
  assign gain_address = transfer && !refuse && gain_space;
  assign register_write = (phase == PHASE_WRITE);
  assign commit_perform = (phase == PHASE_COMMIT) && hreadyout;
  assign gain_start = (phase == PHASE_GAIN_START) && !core_in_reset;
  assign gain_abandon = (phase == PHASE_GAIN_WAIT) && !gain_complete && core_in_reset;

  // TRANSFER CONTROL
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= PHASE_IDLE;
      register_index <= '0;
      hrdata <= '0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (hreadyout) begin
      hresp <= 1'b0;
      phase <= PHASE_IDLE;
      if (transfer) begin
        if (refuse) begin
          phase <= PHASE_ERROR;
          hreadyout <= 1'b0;
          hresp <= 1'b1;
        end else if (gain_space) begin
          phase <= PHASE_GAIN_START;
          hreadyout <= 1'b0;
        end else if (hwrite && (read_index == INDEX_COMMIT)) begin
          phase <= PHASE_COMMIT;
          hreadyout <= !commit_in_flight;
        end else if (hwrite) begin
          phase <= PHASE_WRITE;
          register_index <= read_index;
        end else begin
          hrdata <= read_data;
        end
      end
    end else begin
      case (phase)
        PHASE_COMMIT: begin
          if (core_in_reset) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end else if (!commit_in_flight) begin
            hreadyout <= 1'b1;
          end
        end
        PHASE_GAIN_START: begin
          if (core_in_reset) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end else begin
            phase <= PHASE_GAIN_WAIT;
          end
        end
        PHASE_GAIN_WAIT: begin
          if (gain_complete && gain_refused) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end else if (gain_complete) begin
            phase <= PHASE_IDLE;
            hreadyout <= 1'b1;
            if (!gain_write) begin
              hrdata <= gain_rdata;
            end
          end else if (core_in_reset) begin
            phase <= PHASE_ERROR;
            hresp <= 1'b1;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

endmodule
