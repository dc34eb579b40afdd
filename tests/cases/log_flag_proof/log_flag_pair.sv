// Log and read flag of tsf_regs, twice: as in release 1.2 (a) and with a mutant's flag (b)
module log_flag_pair #(parameter int MUTANT = 0) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_access,
  input  logic        read_access,
  input  logic        addressed,
  input  logic [15:0] data,
  input  logic        log_error,
  input  logic [14:0] error_word
);
  logic [15:0] log_a, log_b;
  logic        flag_a, flag_b;
  logic        clear_a, clear_b;
  logic        log_read;

  // the served read of the log and the clear, as tsf_regs forms them
  assign log_read = read_access && addressed;
  assign clear_a = write_access && addressed && flag_a && data == log_a;
  assign clear_b = write_access && addressed && flag_b && data == log_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_a <= '0;
      log_b <= '0;
    end else begin
      if (log_error && (clear_a || !log_a[15]))
        log_a <= {1'b1, error_word};
      else if (clear_a)
        log_a <= '0;
      else if (log_error)
        log_a[14] <= 1'b1;
      if (log_error && (clear_b || !log_b[15]))
        log_b <= {1'b1, error_word};
      else if (clear_b)
        log_b <= '0;
      else if (log_error)
        log_b[14] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_a <= 1'b0;
    end else if (log_error || clear_a) begin
      flag_a <= 1'b0;
    end else if (log_read) begin
      flag_a <= 1'b1;
    end
  end

  // mutant 0: a clear that takes effect leaves the flag set; mutant 1: the flag has no reset;
  // mutant 2, which is not equivalent and must fail: an error leaves the flag set
  always_ff @(posedge clk) begin
    if (MUTANT == 2) begin
      if (!rst_n) begin
        flag_b <= 1'b0;
      end else if (clear_b) begin
        flag_b <= 1'b0;
      end else if (log_read) begin
        flag_b <= 1'b1;
      end
    end else if (MUTANT == 0) begin
      if (!rst_n) begin
        flag_b <= 1'b0;
      end else if (log_error) begin
        flag_b <= 1'b0;
      end else if (log_read) begin
        flag_b <= 1'b1;
      end
    end else begin
      if (log_error || clear_b) begin
        flag_b <= 1'b0;
      end else if (log_read) begin
        flag_b <= 1'b1;
      end
    end
  end

  // The reset is applied in the first cycle, as rst_core_n does before the log can be read.
  logic started;
  initial started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // The two logs agree in every cycle, and the flags differ only while the log is empty.
  always_comb if (started) begin
    assert (log_a == log_b);
    assert (flag_a == flag_b || log_a == 16'h0000);
  end
endmodule
