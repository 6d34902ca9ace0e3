// Start-up, TLB invalidate all and the memory-test sequence of the clk domain.
module unit_control
  import hron_mmu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // CONFIGURATION
  input  logic          config_valid,
  input  logic          table_changed,

  // INVALIDATE ALL
  input  logic          invalidate_all,     // management operation in its cycle 1
  output logic          clear_all,          // registered: every TLB valid bit clears at the next edge
  output logic          stale_all,          // registered: every reload in flight refetches
  output logic          sweep_request,
  input  logic          sweep_busy,

  // ACCEPTANCE
  output logic          accept_enable,
  output logic          credits_enable,
  output logic          mgmt_enable,

  // DRAIN STATUS
  input  logic          pipe_busy,
  input  logic          reload_idle,
  input  logic          rc_empty,
  input  logic          snoop_idle,

  // MEMORY TEST
  input  logic          bist_request,
  output logic          bist_busy,
  output logic          bist_mode,          // snoops are credited with no probe
  output logic          slb_clear_all,      // registered
  output logic          mbist_run,
  input  logic          mbist_busy
);

  typedef enum logic [2:0] {
    RUNNING,
    DRAINING,
    CLEARING,
    MARCH_START,
    MARCHING,
    SWEEPING
  } phase_t;

  phase_t phase;
  logic   started;                           // start-up clearing done
  logic   clearing;                          // sweep of an invalidate all still running
  logic   drained;
  logic   invalidate_event;
  logic   bist_again;                        // start that came during the closing sweep

  assign drained = ~pipe_busy & reload_idle & rc_empty & snoop_idle & ~sweep_busy;
  assign invalidate_event = invalidate_all | table_changed;

  // START-UP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end
    else if (config_valid && !sweep_busy) begin
      started <= 1'b1;
    end
  end

  // INVALIDATE ALL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
    end
    else if (invalidate_event) begin
      clearing <= 1'b1;
    end
    else if (!sweep_busy && !sweep_request) begin
      clearing <= 1'b0;
    end
  end

  // MEMORY TEST SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= RUNNING;
      mbist_run <= 1'b0;
      slb_clear_all <= 1'b0;
    end
    else begin
      mbist_run <= 1'b0;
      slb_clear_all <= 1'b0;
      case (phase)
        RUNNING: begin
          if (bist_request) begin
            phase <= DRAINING;
          end
        end
        DRAINING: begin
          if (drained) begin
            phase <= CLEARING;
            slb_clear_all <= 1'b1;
          end
        end
        CLEARING: begin
          phase <= MARCH_START;
          mbist_run <= 1'b1;
        end
        MARCH_START: begin
          if (mbist_busy) begin
            phase <= MARCHING;
          end
        end
        MARCHING: begin
          if (!mbist_busy) begin
            phase <= SWEEPING;
          end
        end
        SWEEPING: begin
          if (!sweep_busy && !sweep_request) begin
            phase <= (bist_again || bist_request) ? DRAINING : RUNNING;
          end
        end
        default: begin
          phase <= RUNNING;
        end
      endcase
    end
  end

  // START DURING THE CLOSING SWEEP
  // Done is reported when the march ends, while the filter sweep still runs, so software can
  // start the next test then. The start is kept and taken when the sweep ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_again <= 1'b0;
    end
    else if (phase == SWEEPING) begin
      bist_again <= bist_again | bist_request;
    end
    else begin
      bist_again <= 1'b0;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_all <= 1'b0;
      stale_all <= 1'b0;
      sweep_request <= 1'b0;
    end
    else begin
      clear_all <= invalidate_event | (phase == DRAINING & drained);
      stale_all <= invalidate_event;
      sweep_request <= invalidate_event | (phase == MARCHING & ~mbist_busy);
    end
  end

  // STATUS
  assign credits_enable = started;
  assign accept_enable = started & (phase == RUNNING) & ~bist_request;
  assign mgmt_enable = accept_enable & ~clearing & ~invalidate_event;
  assign bist_busy = ((phase != RUNNING) & (phase != SWEEPING)) | bist_again;
  assign bist_mode = (phase == CLEARING) | (phase == MARCH_START) | (phase == MARCHING);

  // ASSERTIONS
  drained_before_march: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) mbist_run |-> !pipe_busy && reload_idle);
  no_sweep_request_lost: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) sweep_request |=> sweep_busy);

endmodule
