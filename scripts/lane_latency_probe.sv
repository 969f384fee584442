module lane_latency_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        lane0_rclk,
  input logic        lane0_valid,
  input logic [31:0] lane0_data,
  input logic        lane1_rclk,
  input logic        lane1_valid,
  input logic [31:0] lane1_data,
  input logic        pos_valid,
  input logic        pos_header,
  input logic [31:0] tag_data0,
  input logic [31:0] tag_data1
);

  typedef struct {
    logic [31:0] data;
    realtime     written;
  } word_t;

  word_t   lane0_words [$];
  word_t   lane1_words [$];
  bit      position_taken = 1'b0;
  int      headers = 0;
  int      measured = 0;
  int      unmatched = 0;
  realtime latest = 0.0;
  realtime period = 0.0;
  realtime last_edge = 0.0;

  // lane words as the receivers write them into their buffers
  always @(posedge lane0_rclk) begin
    if (lane0_valid)
      lane0_words.push_back('{lane0_data, $realtime});
  end

  always @(posedge lane1_rclk) begin
    if (lane1_valid)
      lane1_words.push_back('{lane1_data, $realtime});
  end

  // the word is searched for in its lane's queue, and the words written
  // before it, which the deskew discarded, are dropped
  function automatic realtime take(ref word_t words [$], input logic [31:0] data);
    for (int i = 0; i < words.size(); i++) begin
      if (words[i].data == data) begin
        realtime written;
        written = words[i].written;
        words = words[i + 1:$];
        return written;
      end
    end
    return -1.0;
  endfunction

  // a position popped at one edge is on tag_ after the next, and the
  // correlator's input registers take it at the edge after that, where the
  // count ends; positions count from the second header, because the first is
  // where the partition joins after reset
  always @(posedge clk) begin
    if (last_edge > 0.0)
      period = $realtime - last_edge;
    last_edge = $realtime;
    if (!rst_n) begin
      position_taken = 1'b0;
      headers = 0;
    end else begin
      if (position_taken) begin
        realtime first;
        realtime second;
        first = take(lane0_words, tag_data0);
        second = take(lane1_words, tag_data1);
        if (first < 0.0 || second < 0.0) begin
          unmatched++;
        end else if (headers >= 2) begin
          if ($realtime - (first < second ? first : second) > latest)
            latest = $realtime - (first < second ? first : second);
          measured++;
        end
      end
      if (pos_valid && pos_header)
        headers++;
      position_taken = pos_valid && !pos_header;
    end
  end

  final begin
    $display("lane latency %m: %0d positions, %0d unmatched, at most %.2f core cycles", measured, unmatched,
             latest / period);
    if (measured > 0 && unmatched == 0)
      $display("FIGURE lane_latency_cycles %.2f", latest / period);
  end

endmodule

bind gf_chan lane_latency_probe probe (
  .clk         (clk),
  .rst_n       (core_rst_n),
  .lane0_rclk  (lane0_rclk),
  .lane0_valid (lane0_valid),
  .lane0_data  (lane0_data),
  .lane1_rclk  (lane1_rclk),
  .lane1_valid (lane1_valid),
  .lane1_data  (lane1_data),
  .pos_valid   (pos_valid),
  .pos_header  (pos_header),
  .tag_data0   (tag_data0),
  .tag_data1   (tag_data1)
);
