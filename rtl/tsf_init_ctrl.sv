// Initialization control

module tsf_init_ctrl
  import tsf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mbist_active,
  input  logic                flush_busy,
  output logic                sweep_active,
  output logic [SET_BITS-1:0] sweep_set,
  output logic                flush_start,
  output logic                init_done,
  output logic                ports_open
);

  // One-hot states, so that the sweep and done flags that fan out to every bank and port are
  // register outputs.
  typedef enum logic [3:0] {
    SWEEP = 4'b0001,
    FLUSH = 4'b0010,
    WAIT  = 4'b0100,
    DONE  = 4'b1000
  } state_t;

  state_t state;
  logic   mbist_last;
  logic   mbist_fall;

  assign mbist_fall = mbist_last && !mbist_active;

  // sweep every set, start the flush-all, then wait for its acknowledges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= SWEEP;
      sweep_set  <= '0;
      mbist_last <= 1'b0;
    end else begin
      mbist_last <= mbist_active;
      if (mbist_fall) begin
        state     <= SWEEP;
        sweep_set <= '0;
      end else begin
        case (state)
          SWEEP: begin
            sweep_set <= sweep_set + 1'b1;
            if (&sweep_set)
              state <= FLUSH;
          end
          FLUSH:
            state <= WAIT;
          WAIT:
            if (!flush_busy)
              state <= DONE;
          default: ;
        endcase
      end
    end
  end

  assign sweep_active = state[0];
  assign flush_start  = state[1];
  assign init_done    = state[3];
  // keep the ports closed in the cycle that sees the fall, before the state leaves DONE
  assign ports_open   = init_done && !mbist_active && !mbist_last;

endmodule
