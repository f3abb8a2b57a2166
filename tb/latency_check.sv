module latency_check #(
  parameter int LATENCY = 4                 // bin select register to corner-turn write
) (
  input logic                clk,
  input logic                rst_n,
  input logic                smp_valid,
  input logic                smp_frame,
  input logic [127:0]        smp_data,
  input logic [7:0]          ct_enable,
  input logic [7:0]          ct_write,
  input logic [7:0][7:0]     ct_addr,
  input logic [7:0][127:0]   ct_wdata
);

  import bagworm_pkg::*;

  localparam int WORDS_PER_FRAME = FFT_LENGTH / 8;

  // The checker samples at each rising edge, so a value seen there left its register one edge earlier.
  // A sample seen at edge s left bin select at edge s-1, and its word must be written at edge s-1+LATENCY.
  int          sample_index [ENGINES];
  int          frame_index [ENGINES];
  logic [127:0] word [ENGINES];
  longint      due [ENGINES][$];
  logic [7:0]  due_addr [ENGINES][$];
  logic [127:0] due_word [ENGINES][$];
  longint      edge_count = 0;
  int          words_checked [ENGINES];

  initial
    for (int e = 0; e < ENGINES; e++) begin
      sample_index[e] = 0;
      frame_index[e] = -1;
      words_checked[e] = 0;
    end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    for (int e = 0; e < ENGINES; e++) begin
      if (!rst_n) begin
        sample_index[e] = 0;
        frame_index[e] = -1;
        due[e].delete();
        due_addr[e].delete();
        due_word[e].delete();
      end else begin

        // word completed by a sample from bin select
        if (smp_valid) begin
          if (smp_frame) begin
            sample_index[e] = 0;
            frame_index[e]++;
          end
          if (frame_index[e] >= 0) begin
            word[e][16 * (sample_index[e] % 8) +: 16] = smp_data[16 * e +: 16];
            if (sample_index[e] % 8 == 7) begin
              due[e].push_back(edge_count + LATENCY - 1);
              due_addr[e].push_back(8'((frame_index[e] % 2) * WORDS_PER_FRAME + sample_index[e] / 8));
              due_word[e].push_back(word[e]);
            end
            sample_index[e]++;
          end
        end

        // its write to the corner-turn SRAM
        if (due[e].size() > 0 && due[e][0] == edge_count) begin
          assert (ct_enable[e] && ct_write[e] && ct_addr[e] == due_addr[e][0] && ct_wdata[e] == due_word[e][0])
          else $error("engine %0d: corner-turn write of word 0x%02h not seen %0d cycles after bin select (enable %0d, write %0d, address 0x%02h)",
                      e, due_addr[e][0], LATENCY, ct_enable[e], ct_write[e], ct_addr[e]);
          words_checked[e]++;
          due[e].pop_front();
          due_addr[e].pop_front();
          due_word[e].pop_front();
        end
      end
    end
  end

  final
    for (int e = 0; e < ENGINES; e++)
      $display("LATENCY engine %0d: %0d words written %0d cycles after bin select", e, words_checked[e], LATENCY);

endmodule

bind bagworm_spec latency_check #(.LATENCY(4)) u_latency_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .smp_valid (u_channelizer.smp_valid),
  .smp_frame (u_channelizer.smp_frame),
  .smp_data  (u_channelizer.smp_data),
  .ct_enable ({u_engine7.u_ct.enable, u_engine6.u_ct.enable, u_engine5.u_ct.enable, u_engine4.u_ct.enable,
               u_engine3.u_ct.enable, u_engine2.u_ct.enable, u_engine1.u_ct.enable, u_engine0.u_ct.enable}),
  .ct_write  ({u_engine7.u_ct.write, u_engine6.u_ct.write, u_engine5.u_ct.write, u_engine4.u_ct.write,
               u_engine3.u_ct.write, u_engine2.u_ct.write, u_engine1.u_ct.write, u_engine0.u_ct.write}),
  .ct_addr   ({u_engine7.u_ct.addr, u_engine6.u_ct.addr, u_engine5.u_ct.addr, u_engine4.u_ct.addr,
               u_engine3.u_ct.addr, u_engine2.u_ct.addr, u_engine1.u_ct.addr, u_engine0.u_ct.addr}),
  .ct_wdata  ({u_engine7.u_ct.wdata, u_engine6.u_ct.wdata, u_engine5.u_ct.wdata, u_engine4.u_ct.wdata,
               u_engine3.u_ct.wdata, u_engine2.u_ct.wdata, u_engine1.u_ct.wdata, u_engine0.u_ct.wdata})
);
