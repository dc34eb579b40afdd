// Memory BIST controller

module tsf_mbist_ctrl
  import tsf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mbist_active,
  input  logic              start,
  output mbist_cmd_t        cmd,
  input  logic [MACROS-1:0] macro_fail,
  output logic              busy,
  output logic              done,
  output logic [MACROS-1:0] fail,
  output logic [15:0]       cycles
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // The last read reaches the collar compare three cycles after it leaves here, and the sticky
  // fail bits come back one cycle later.
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  logic                issuing;
  logic [1:0]          drain;
  logic                checkerboard;
  logic [2:0]          element;
  logic                write_half;
  logic [SET_BITS-1:0] count;

  logic                launch;
  logic                has_read;
  logic                has_write;
  logic                read_invert;
  logic                write_invert;
  logic                descending;
  logic                op_write;
  logic                word_done;
  logic                last_word;
  logic                last_element;
  logic                last_op;
  logic                finish;

  logic [7:0]          cycles_low;
  logic [7:0]          cycles_high;
  logic                low_full;

  logic                cmd_clear;
  logic                cmd_ce;
  logic                cmd_we;
  logic                cmd_cmp_en;
  logic [SET_BITS-1:0] cmd_addr;
  logic                cmd_wr_checker;
  logic                cmd_wr_invert;
  logic                cmd_cmp_checker;
  logic                cmd_cmp_invert;
  logic                cmd_cmp_addr0;

  // decode the March C- element
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  assign has_read = element != 3'd0;
  assign has_write = element != LAST_ELEMENT;
  assign read_invert = element == 3'd2 || element == 3'd4;
  assign write_invert = element == 3'd1 || element == 3'd3;
  assign descending = element == 3'd3 || element == 3'd4;

  assign op_write = !has_read || (has_write && write_half);
  assign word_done = !(has_read && has_write) || write_half;
  assign last_word = &count;
  assign last_element = element == LAST_ELEMENT;
  assign last_op = word_done && last_word && last_element && checkerboard;

  assign launch = start && mbist_active && !busy;
  assign finish = busy && !issuing && drain == 2'd0;

  // run state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      drain <= 2'd0;
      done <= 1'b0;
    end else if (launch) begin
      busy <= 1'b1;
      issuing <= 1'b1;
      done <= 1'b0;
    end else if (busy && !mbist_active) begin
      busy <= 1'b0;
      issuing <= 1'b0;
    end else if (issuing && last_op) begin
      issuing <= 1'b0;
      drain <= DRAIN_CYCLES;
    end else if (finish) begin
      busy <= 1'b0;
      done <= 1'b1;
    end else if (busy && !issuing) begin
      drain <= drain - 2'd1;
    end
  end

  // step through words, elements and backgrounds
  always_ff @(posedge clk) begin
    if (launch) begin
      checkerboard <= 1'b0;
      element <= 3'd0;
      write_half <= 1'b0;
      count <= '0;
    end else if (issuing) begin
      write_half <= !word_done;
      if (word_done) begin
        count <= count + 1'b1;
      end
      if (word_done && last_word) begin
        element <= last_element ? 3'd0 : element + 3'd1;
      end
      if (word_done && last_word && last_element) begin
        checkerboard <= 1'b1;
      end
    end
  end

  // issue one operation per cycle
  // A read carries its expected pattern in the write fields, and the next command repeats that
  // pattern in the compare fields, which then meet the read data at the collar.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_clear <= 1'b0;
      cmd_ce <= 1'b0;
      cmd_we <= 1'b0;
      cmd_cmp_en <= 1'b0;
    end else begin
      cmd_clear <= launch;
      cmd_ce <= issuing;
      cmd_we <= issuing && op_write;
      cmd_cmp_en <= cmd_ce && !cmd_we;
    end
  end

  always_ff @(posedge clk) begin
    cmd_addr <= count ^ {SET_BITS{descending}};
    cmd_wr_checker <= checkerboard;
    cmd_wr_invert <= op_write ? write_invert : read_invert;
    cmd_cmp_checker <= cmd_wr_checker;
    cmd_cmp_invert <= cmd_wr_invert;
    cmd_cmp_addr0 <= cmd_addr[0];
  end

  assign cmd = '{
    clear:       cmd_clear,
    ce:          cmd_ce,
    we:          cmd_we,
    addr:        cmd_addr,
    wr_checker:  cmd_wr_checker,
    wr_invert:   cmd_wr_invert,
    cmp_en:      cmd_cmp_en,
    cmp_checker: cmd_cmp_checker,
    cmp_invert:  cmd_cmp_invert,
    cmp_addr0:   cmd_cmp_addr0
  };

  // collect results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (launch) begin
      fail <= '0;
    end else if (finish) begin
      fail <= macro_fail;
    end
  end

  // count cycles a byte at a time
  // The high byte steps on a registered all-ones flag of the low byte, so no carry ripples
  // through all sixteen bits in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles_low <= '0;
      cycles_high <= '0;
      low_full <= 1'b0;
    end else if (launch) begin
      cycles_low <= '0;
      cycles_high <= '0;
      low_full <= 1'b0;
    end else if (busy) begin
      cycles_low <= cycles_low + 8'd1;
      cycles_high <= cycles_high + 8'(low_full);
      low_full <= cycles_low == 8'hfe;
    end
  end

  // show the count of the last run only, as MBIST_FAIL does
  assign cycles = busy ? 16'd0 : {cycles_high, cycles_low};

endmodule
