module dtl_scanout (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,

  input  logic        band_valid,
  input  logic        band_frame_start,
  input  logic [7:0]  band_words,
  output logic        band_ready,

  output logic        rd_valid,
  output logic [2:0]  rd_bank,
  output logic [7:0]  rd_addr,
  output logic        shift_valid,
  output logic [2:0]  shift_bank,
  input  logic [59:0] spine,

  output logic        entry_valid,
  output logic [61:0] entry_data,
  input  logic        entry_ready,

  output logic [7:0]  release_gray
);

  logic clear;

  assign clear = rst || flush;

  // completed bands
  logic [2:0] band_used;
  logic [1:0] band_head;
  logic [1:0] band_tail;
  logic       band_record_start [4];
  logic [7:0] band_record_words [4];
  logic       band_take;
  logic       band_pop;

  assign band_ready = !clear && (band_used != 3'd4);
  assign band_take = band_valid && band_ready;

  always_ff @(posedge clk) begin
    if (band_take) begin
      band_record_start[band_tail] <= band_frame_start;
      band_record_words[band_tail] <= band_words;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      band_used <= '0;
      band_head <= '0;
      band_tail <= '0;
    end else begin
      if (band_take) begin
        band_tail <= band_tail + 2'd1;
      end
      if (band_pop) begin
        band_head <= band_head + 2'd1;
      end
      band_used <= band_used + {2'b00, band_take} - {2'b00, band_pop};
    end
  end

  // read issue
  logic [7:0] line_word;
  logic [1:0] line_in_band;
  logic [3:0] line_slot;
  logic [7:0] line_base;
  logic [7:0] busy;
  logic [2:0] order_used;
  logic       issue;
  logic       issue_line_end;
  logic       issue_frame_start;
  logic       order_pop;

  assign issue_line_end = (line_word == band_record_words[band_head] - 8'd1);
  assign issue_frame_start = band_record_start[band_head] && line_in_band == 2'd0 && line_word == 8'd0;
  assign issue = !clear && (band_used != '0) && !busy[line_word[2:0]] && (order_used != 3'd4 || order_pop);
  assign band_pop = issue && issue_line_end && line_in_band == 2'd3;

  always_ff @(posedge clk) begin
    if (clear) begin
      line_word <= '0;
      line_in_band <= '0;
      line_slot <= '0;
      line_base <= '0;
    end else if (issue) begin
      if (issue_line_end) begin
        line_word <= '0;
        line_in_band <= line_in_band + 2'd1;
        if (line_slot == 4'd10) begin
          line_slot <= '0;
          line_base <= '0;
        end else begin
          line_slot <= line_slot + 4'd1;
          line_base <= line_base + 8'd23;
        end
      end else begin
        line_word <= line_word + 8'd1;
      end
    end
  end

  logic rd_line_end;

  always_ff @(posedge clk) begin
    if (clear) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_bank <= line_word[2:0];
      rd_addr <= line_base + {3'b000, line_word[7:3]};
      rd_line_end <= issue_line_end;
    end
  end

  // release count
  logic [7:0] release_count;
  logic [7:0] release_next;

  assign release_next = release_count + 8'd1;

  always_ff @(posedge clk) begin
    if (clear) begin
      release_count <= '0;
      release_gray <= '0;
    end else if (rd_valid && rd_line_end) begin
      release_count <= release_next;
      release_gray <= release_next ^ (release_next >> 1);
    end
  end

  // words in flight, in read order
  logic [2:0] order_bank [4];
  logic       order_eol [4];
  logic       order_sof [4];
  logic [1:0] order_head;
  logic [1:0] order_tail;

  always_ff @(posedge clk) begin
    if (issue) begin
      order_bank[order_tail] <= line_word[2:0];
      order_eol[order_tail] <= issue_line_end;
      order_sof[order_tail] <= issue_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      order_used <= '0;
      order_head <= '0;
      order_tail <= '0;
    end else begin
      if (issue) begin
        order_tail <= order_tail + 2'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 2'd1;
      end
      order_used <= order_used + {2'b00, issue} - {2'b00, order_pop};
    end
  end

  // words landed in the bank word registers
  logic       land_valid;
  logic [2:0] land_bank;
  logic [7:0] loaded;

  always_ff @(posedge clk) begin
    if (clear) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    land_bank <= rd_bank;
  end

  // word being shifted
  logic       word_valid;
  logic [2:0] word_bank;
  logic [1:0] word_step;
  logic       word_eol;
  logic       word_sof;
  logic       word_done;
  logic       spare_valid;

  assign shift_bank = word_bank;
  assign shift_valid = word_valid && loaded[word_bank] && !spare_valid;
  assign word_done = shift_valid && word_step == 2'd3;
  assign order_pop = (order_used != '0) && (!word_valid || word_done);

  always_ff @(posedge clk) begin
    if (clear) begin
      word_valid <= 1'b0;
      word_step <= '0;
    end else begin
      if (order_pop) begin
        word_valid <= 1'b1;
      end else if (word_done) begin
        word_valid <= 1'b0;
      end
      if (shift_valid) begin
        word_step <= word_step + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (order_pop) begin
      word_bank <= order_bank[order_head];
      word_eol <= order_eol[order_head];
      word_sof <= order_sof[order_head];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      busy <= '0;
      loaded <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (issue && line_word[2:0] == 3'(b)) begin
          busy[b] <= 1'b1;
        end else if (word_done && word_bank == 3'(b)) begin
          busy[b] <= 1'b0;
        end
        if (land_valid && land_bank == 3'(b)) begin
          loaded[b] <= 1'b1;
        end else if (word_done && word_bank == 3'(b)) begin
          loaded[b] <= 1'b0;
        end
      end
    end
  end

  // pixel FIFO entry and a spare, so that no shift waits on entry_ready
  logic [61:0] spare_data;
  logic [61:0] shift_entry;
  logic        entry_free;

  assign shift_entry = {word_eol && word_step == 2'd3, word_sof && word_step == 2'd0, spine};
  assign entry_free = !entry_valid || entry_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      entry_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (entry_free) begin
        entry_valid <= spare_valid || shift_valid;
      end
      if (entry_free) begin
        spare_valid <= 1'b0;
      end else if (shift_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_free) begin
      entry_data <= spare_valid ? spare_data : shift_entry;
    end
    if (!entry_free && shift_valid) begin
      spare_data <= shift_entry;
    end
  end

endmodule
