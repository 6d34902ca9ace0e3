// March C- memory BIST controller for all macros in parallel.
module mbist_ctrl
  import hron_mmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,              // synchronous, clk domain

  // CONTROL
  input  logic        run,                // pulse: start the march (the unit is drained and idle)
  input  logic        check,              // invert the expected data of the last read element
  output logic        busy,
  output logic        done,               // sticky until the next run
  output logic        fail,               // sticky until the next run
  output logic [LARGE_MACROS-1:0] fail_large,
  output logic [SMALL_MACROS-1:0] fail_small,

  // BIST BUS TO THE COLLARS
  output logic        bist_sel,           // select register: the case-analysis point of the bist mode
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic [1:0]  bist_write_pair,    // with its bist_ce
  output logic        bist_compare,
  output logic [1:0]  bist_expect_pair,   // with its bist_compare
  output logic        bist_clear,
  input  logic [LARGE_MACROS-1:0] collar_fail_large,
  input  logic [SMALL_MACROS-1:0] collar_fail_small
);

  // MARCH C- ELEMENTS
  // 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1), 4 down (r1, w0), 5 up (r0).
  // Pass 0 uses a solid background and pass 1 a checkerboard.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic       checkerboard;               // pass 1
  logic [2:0] element;
  logic [7:0] address;
  logic       second;                     // second operation on the word
  logic [2:0] drain;                      // cycles left until the last compare is in the collars
  logic       check_run;

  logic       two_operations;
  logic       descending;
  logic       operation_read;
  logic       read_polarity;
  logic       write_polarity;
  logic       word_done;
  logic       element_done;
  logic [2:0] next_element;

  assign two_operations = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign operation_read = (element != 3'd0) && !second;
  assign read_polarity = (element == 3'd2) || (element == 3'd4);
  assign write_polarity = (element == 3'd1) || (element == 3'd3);
  assign word_done = !two_operations || second;
  assign element_done = word_done && (descending ? (address == 8'd0) : (address == 8'hFF));
  assign next_element = element + 3'd1;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      drain <= 3'd0;
      check_run <= 1'b0;
    end
    else if (run && !busy) begin
      running <= 1'b1;
      checkerboard <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      check_run <= check;
    end
    else if (running) begin
      second <= two_operations && !second;
      if (element_done) begin
        if (element != LAST_ELEMENT) begin
          element <= next_element;
          address <= (next_element == 3'd3 || next_element == 3'd4) ? 8'hFF : 8'd0;
        end
        else if (!checkerboard) begin
          checkerboard <= 1'b1;
          element <= 3'd0;
          address <= 8'd0;
        end
        else begin
          running <= 1'b0;
          drain <= 3'd5;
        end
      end
      else if (word_done) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
    else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
    end
  end

  // BUS, OPERATION STAGE
  logic       stage0_read;
  logic       stage0_checkerboard;
  logic       stage0_expect_polarity;
  logic [1:0] address_background;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      stage0_read <= 1'b0;
    end
    else begin
      bist_ce <= running;
      bist_we <= running & !operation_read;
      stage0_read <= running & operation_read;
    end
  end

  // A word pattern has one value on its even bits and one on its odd bits, so the bus
  // carries only that pair and each collar widens it. Bit 0 of a pair is the even bit.
  assign address_background = checkerboard ? {~address[0], address[0]} : 2'b00;

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_write_pair <= address_background ^ {2{write_polarity}};
    stage0_checkerboard <= checkerboard;
    stage0_expect_polarity <= read_polarity ^ (check_run && element == LAST_ELEMENT);
  end

  // BUS, DATA STAGE
  logic [1:0] background;

  assign background = stage0_checkerboard ? {~bist_addr[0], bist_addr[0]} : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_compare <= 1'b0;
    end
    else begin
      bist_compare <= stage0_read;
    end
  end

  always_ff @(posedge clk) begin
    bist_expect_pair <= background ^ {2{stage0_expect_polarity}};
  end

  // SELECT AND CLEAR
  // The collars' fail flags are cleared during reset as well, so they never read unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
      bist_clear <= 1'b1;
    end
    else begin
      bist_clear <= run && !busy;
      if (run && !busy) begin
        bist_sel <= 1'b1;
      end
      else if (busy && !running && drain == 3'd1) begin
        bist_sel <= 1'b0;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      fail_large <= '0;
      fail_small <= '0;
    end
    else if (run && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
      fail_large <= '0;
      fail_small <= '0;
    end
    else if (busy && !running && drain == 3'd1) begin
      busy <= 1'b0;
      done <= 1'b1;
      fail <= (|collar_fail_large) | (|collar_fail_small);
      fail_large <= collar_fail_large;
      fail_small <= collar_fail_small;
    end
  end

endmodule
