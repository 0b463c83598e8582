module tb_dtl_readout;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAMES = 11;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic flush = 1'b0;

  always #0.5 clk = ~clk;

  logic         wr_valid = 1'b0;
  logic [2:0]   wr_bank = '0;
  logic [7:0]   wr_addr = '0;
  logic [255:0] wr_data = '0;
  logic         wr_ready;
  logic         band_valid = 1'b0;
  logic         band_frame_start = 1'b0;
  logic [7:0]   band_words = '0;
  logic         band_ready;
  logic         rd_valid;
  logic [2:0]   rd_bank;
  logic [7:0]   rd_addr;
  logic         shift_valid;
  logic [2:0]   shift_bank;
  logic [59:0]  spine;
  logic         entry_valid;
  logic [61:0]  entry_data;
  logic         entry_ready = 1'b0;
  logic [7:0]   release_gray;

  dtl_banks u_banks (.*);
  dtl_scanout u_scanout (.*);

  // frames: line width in words, bands, full rate
  int frame_words [FRAMES] = '{2, 4, 6, 16, 10, 2, 24, 180, 12, 8, 2};
  int frame_bands [FRAMES] = '{4, 5, 4, 6, 4, 32, 5, 4, 6, 4, 5};
  bit frame_full [FRAMES] = '{0, 0, 0, 1, 0, 1, 0, 0, 0, 0, 0};
  int frame_write_pct [FRAMES] = '{80, 80, 3, 80, 80, 80, 80, 80, 80, 3, 80};
  int flush_frame;
  int flush_word;

  function automatic logic [29:0] pixel(int frame, int line, int x);
    return {3'(frame), 16'(line), 11'(x)};
  endfunction

  // writer: running band, frame, band in frame, word, row
  int  write_band = 0;
  int  write_frame = 0;
  int  write_frame_band = 0;
  int  write_word = 0;
  int  write_row = 0;
  bit  write_done = 1'b0;
  int  released = 0;
  logic [7:0] last_release_bin = '0;

  // band records waiting for the reader
  bit  record_start [$];
  int  record_words [$];
  int  record_frame [$];

  // expected reads and entries
  logic [2:0]  expect_read_bank [$];
  logic [7:0]  expect_read_addr [$];
  bit          expect_read_end [$];
  logic [61:0] expect_entry [$];
  int          expect_entry_frame [$];
  int          read_band = 0;
  int          lines_read = 0;
  int          entries_seen = 0;
  int          reads_seen = 0;
  int          errors = 0;
  int          full_gaps = 0;
  int          last_entry_frame = -1;
  int          cycle = 0;
  bit          flush_delayed = 1'b0;
  int          flush_cycles = 0;
  int          conflicts = 0;
  bit          entry_waiting = 1'b0;
  logic [61:0] entry_held;

  function automatic logic [7:0] gray_to_bin(logic [7:0] g);
    logic [7:0] b;
    b[7] = g[7];
    for (int i = 6; i >= 0; i--) begin
      b[i] = b[i+1] ^ g[i];
    end
    return b;
  endfunction

  function automatic logic [255:0] word_data(int frame, int line, int w);
    logic [255:0] data;
    for (int k = 0; k < 8; k++) begin
      data[32*k +: 32] = {2'($urandom), pixel(frame, line, 8 * w + k)};
    end
    return data;
  endfunction

  task automatic expect_record(int frame, bit start, int words);
    for (int r = 0; r < 4; r++) begin
      int line;
      line = 4 * read_band + r;
      for (int w = 0; w < words; w++) begin
        expect_read_bank.push_back(3'(w % 8));
        expect_read_addr.push_back(8'(23 * (line % 11) + w / 8));
        expect_read_end.push_back(w == words - 1);
        for (int e = 0; e < 4; e++) begin
          int x;
          x = 8 * w + 2 * e;
          expect_entry.push_back({w == words - 1 && e == 3, start && r == 0 && w == 0 && e == 0, pixel(frame, line, x + 1), pixel(frame, line, x)});
          expect_entry_frame.push_back(frame);
        end
      end
    end
    read_band++;
  endtask

  initial begin
    flush_frame = 8;
    flush_word = $urandom_range(2 * frame_words[8] * frame_bands[8], 4 * frame_words[8] * frame_bands[8] - 1);
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      logic [7:0] release_bin;

      // write port only refused by a read of the same bank
      if (wr_ready != (!flush && !(rd_valid && rd_bank == wr_bank))) begin
        errors++;
        $error("wr_ready %0b with read %0b bank %0d, write bank %0d", wr_ready, rd_valid, rd_bank, wr_bank);
      end
      if (wr_valid && rd_valid && rd_bank == wr_bank) begin
        conflicts++;
      end

      // reads in line order, releases after the last word of a line
      if (rd_valid && !flush) begin
        if (expect_read_bank.size() == 0) begin
          errors++;
          $error("read of bank %0d addr %0d with none expected", rd_bank, rd_addr);
        end else begin
          logic [2:0] bank;
          logic [7:0] addr;
          bit line_end;
          bank = expect_read_bank.pop_front();
          addr = expect_read_addr.pop_front();
          line_end = expect_read_end.pop_front();
          if (bank != rd_bank || addr != rd_addr) begin
            errors++;
            $error("read %0d: bank %0d addr %0d, expected bank %0d addr %0d", reads_seen, rd_bank, rd_addr, bank, addr);
          end
          reads_seen++;
          if (line_end) begin
            lines_read++;
          end
        end
      end
      release_bin = gray_to_bin(release_gray);
      if (flush || flush_delayed) begin
        released = 0;
        lines_read = 0;
      end else if (release_bin != last_release_bin && release_bin != last_release_bin + 8'd1) begin
        errors++;
        $error("release count jumped from %0d to %0d", last_release_bin, release_bin);
      end
      if (release_bin != last_release_bin && !flush && !flush_delayed) begin
        released++;
      end
      if (released > lines_read) begin
        errors++;
        $error("%0d lines released, %0d read", released, lines_read);
      end
      last_release_bin = release_bin;
      flush_delayed = flush;

      // entries, held while waiting
      if (entry_waiting && !flush && !(entry_valid && entry_data == entry_held)) begin
        errors++;
        $error("entry changed while waiting for entry_ready");
      end
      entry_waiting = entry_valid && !entry_ready && !flush;
      entry_held = entry_data;
      if (entry_valid && entry_ready) begin
        if (expect_entry.size() == 0) begin
          errors++;
          $error("entry with none expected");
        end else begin
          logic [61:0] entry;
          entry = expect_entry.pop_front();
          last_entry_frame = expect_entry_frame.pop_front();
          if (entry != entry_data) begin
            errors++;
            $error("entry %0d: %h, expected %h", entries_seen, entry_data, entry);
          end
          entries_seen++;
        end
      end
      if (entry_ready && !entry_valid && expect_entry.size() > 0 && frame_full[expect_entry_frame[0]] && last_entry_frame == expect_entry_frame[0]) begin
        full_gaps++;
      end

      // writer
      if (wr_valid && wr_ready) begin
        write_row++;
        if (write_row == 4) begin
          write_row = 0;
          write_word++;
          if (write_word == frame_words[write_frame]) begin
            write_word = 0;
            record_start.push_back(write_frame_band == 0);
            record_words.push_back(frame_words[write_frame]);
            record_frame.push_back(write_frame);
            write_band++;
            write_frame_band++;
            if (write_frame_band == frame_bands[write_frame]) begin
              write_frame_band = 0;
              write_frame++;
              if (write_frame == FRAMES) begin
                write_done = 1'b1;
              end
            end
          end
        end
      end

      // band records
      if (band_valid && band_ready) begin
        expect_record(record_frame.pop_front(), record_start.pop_front(), record_words.pop_front());
      end

      // flush in mid-traffic
      if (flush_cycles > 0) begin
        flush_cycles--;
        if (flush_cycles == 0) begin
          flush <= 1'b0;
        end
      end else if (write_frame == flush_frame && (4 * frame_words[flush_frame] * write_frame_band + 4 * write_word + write_row) == flush_word) begin
        flush_cycles = $urandom_range(1, 5);
        flush <= 1'b1;
        flush_frame = -1;
        record_start.delete();
        record_words.delete();
        record_frame.delete();
        expect_read_bank.delete();
        expect_read_addr.delete();
        expect_read_end.delete();
        expect_entry.delete();
        expect_entry_frame.delete();
        last_entry_frame = -1;
        write_band = 0;
        write_frame++;
        write_frame_band = 0;
        write_word = 0;
        write_row = 0;
        read_band = 0;
      end

      // offer the next word once its band is admitted
      if (flush_cycles > 0) begin
        wr_valid <= 1'b0;
      end else if (!wr_valid || wr_ready) begin
        if (!write_done && (write_band < 2 || released >= 4 * write_band - 7) && $urandom_range(99) < frame_write_pct[write_frame]) begin
          int line;
          line = 4 * write_band + write_row;
          wr_valid <= 1'b1;
          wr_bank <= 3'(write_word % 8);
          wr_addr <= 8'(23 * (line % 11) + write_word / 8);
          wr_data <= word_data(write_frame, line, write_word);
        end else begin
          wr_valid <= 1'b0;
          wr_bank <= 3'($urandom);
        end
      end

      if (flush_cycles > 0) begin
        band_valid <= 1'b0;
      end else if (!band_valid || band_ready) begin
        if (record_start.size() > 0 && (!band_valid || record_start.size() > 1) && $urandom_range(99) < 70) begin
          int index;
          index = band_valid ? 1 : 0;
          band_valid <= 1'b1;
          band_frame_start <= record_start[index];
          band_words <= 8'(record_words[index]);
        end else begin
          band_valid <= 1'b0;
        end
      end

      // pixel FIFO room
      if (flush_cycles > 0) begin
        entry_ready <= 1'b0;
      end else if (expect_entry.size() > 0 && frame_full[expect_entry_frame[0]]) begin
        entry_ready <= 1'b1;
      end else begin
        entry_ready <= ($urandom_range(99) < 60) || (cycle % 512 > 400);
      end
    end
  end

  initial begin
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    fork
      wait (write_done && expect_entry.size() == 0 && record_start.size() == 0);
      begin
        repeat (400000) @(posedge clk);
        errors++;
        $error("timeout: frame %0d band %0d, %0d entries", write_frame, write_band, entries_seen);
      end
    join_any
    repeat (20) @(posedge clk);
    if (gray_to_bin(release_gray) != 8'(lines_read)) begin
      errors++;
      $error("release count %0d after %0d lines", gray_to_bin(release_gray), lines_read);
    end
    $display("readout: %0d reads, %0d entries, %0d write conflicts, %0d gaps at full rate, %0d errors", reads_seen, entries_seen, conflicts, full_gaps, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
