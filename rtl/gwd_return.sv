// Return side of the eight core links. A beat is held in its pin register, crosses the bank field
// in a station register and waits in its port FIFO in the spine until the bank it addresses takes
// it. Restart answers go to dispatch and are never stored, and beats of a link that is not up are
// dropped. Return credits go out as eight pulses when the link comes up and one pulse per pop.
module gwd_return
  import gwd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic [CORES-1:0]                ret_valid,
  input  logic [CORES-1:0][RET_ANSWER:0]  ret_data,
  output logic [CORES-1:0]                ret_credit,
  input  logic [CORES-1:0]                link_up,
  output logic [CORES-1:0]                answer,
  output logic [CORES-1:0]                vtx_returned,
  output logic [BANKS-1:0][CORES-1:0]     wr_request,
  output logic [CORES-1:0][ROW_BITS-1:0]  head_row,
  output logic [CORES-1:0]                head_beat,
  output logic [CORES-1:0][RET_SLOT-1:0]  head_payload,
  input  logic [BANKS-1:0][CORES-1:0]     wr_grant
);

  localparam int BEAT_BITS = RET_SLOT + SB + 1;
  localparam int PTR_BITS = $clog2(RET_FIFO_DEPTH);
  localparam int OWED_BITS = $clog2(RET_FIFO_DEPTH + 1);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  for (genvar c = 0; c < CORES; c++) begin : g_port
    logic                                       pin_valid;
    logic [RET_ANSWER:0]                        pin_data;
    logic                                       take;
    logic                                       station_clk;
    logic                                       station_valid;
    logic [BEAT_BITS-1:0]                       station_beat;
    logic [RET_FIFO_DEPTH-1:0][BEAT_BITS-1:0]   entry;
    logic [PTR_BITS-1:0]                        write_ptr;
    logic [PTR_BITS-1:0]                        read_ptr;
    logic [PTR_BITS:0]                          count;
    logic [BEAT_BITS-1:0]                       head;
    logic                                       head_valid;
    logic                                       pop;
    logic [OWED_BITS-1:0]                       owed;
    logic                                       pay;

    // pin registers
    always_ff @(posedge clk) begin
      if (rst_q) begin
        pin_valid <= 1'b0;
      end else begin
        pin_valid <= ret_valid[c];
      end
    end

    always_ff @(posedge clk) begin
      pin_data <= ret_data[c];
    end

    // accepted beats
    assign take = pin_valid && !pin_data[RET_ANSWER] && link_up[c];

    // station across the bank field
    gwd_clock_gate u_station_gate (
      .clk         (clk),
      .enable      (take || rst_q),
      .test_enable (scan_en),
      .gclk        (station_clk)
    );

    always_ff @(posedge station_clk) begin
      station_beat <= {pin_data[RET_BEAT], pin_data[RET_SLOT +: SB], pin_data[RET_SLOT-1:0]};
    end

    // the answer takes a station as well, so it lines up with the credit pulses at dispatch
    always_ff @(posedge clk) begin
      if (rst_q) begin
        station_valid <= 1'b0;
        answer[c] <= 1'b0;
      end else begin
        station_valid <= take;
        answer[c] <= pin_valid && pin_data[RET_ANSWER];
      end
    end

    // port FIFO storage
    for (genvar i = 0; i < RET_FIFO_DEPTH; i++) begin : g_entry
      logic                 entry_clk;
      logic [BEAT_BITS-1:0] word;

      gwd_clock_gate u_gate (
        .clk         (clk),
        .enable      ((station_valid && write_ptr == PTR_BITS'(i)) || rst_q),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= station_beat;
      end

      assign entry[i] = word;
    end

    // FIFO head and pop
    assign head = entry[read_ptr];
    assign head_valid = count != '0;

    always_comb begin
      pop = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        pop = pop || wr_grant[b][c];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        write_ptr <= '0;
        read_ptr <= '0;
        count <= '0;
      end else begin
        if (station_valid) begin
          write_ptr <= write_ptr + 1'b1;
        end
        if (pop) begin
          read_ptr <= read_ptr + 1'b1;
        end
        if (station_valid && !pop) begin
          count <= count + 1'b1;
        end
        if (pop && !station_valid) begin
          count <= count - 1'b1;
        end
      end
    end

    // head towards the banks
    for (genvar b = 0; b < BANKS; b++) begin : g_request
      assign wr_request[b][c] = head_valid && head[RET_SLOT +: 3] == 3'(b);
    end

    assign head_beat[c] = head[BEAT_BITS-1];
    assign head_row[c] = head[RET_SLOT + 3 +: ROW_BITS];
    assign head_payload[c] = head[RET_SLOT-1:0];

    // return credits
    assign pay = link_up[c] && (owed != '0 || pop);

    always_ff @(posedge clk) begin
      if (rst_q || !link_up[c]) begin
        owed <= OWED_BITS'(RET_FIFO_DEPTH);
      end else if (pay && !pop) begin
        owed <= owed - 1'b1;
      end else if (pop && !pay) begin
        owed <= owed + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        ret_credit[c] <= 1'b0;
        vtx_returned[c] <= 1'b0;
      end else begin
        ret_credit[c] <= pay;
        vtx_returned[c] <= pop && head_beat[c];
      end
    end
  end

endmodule
