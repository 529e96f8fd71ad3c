module tyr_bist_engine #(
  parameter int DEPTH = 256
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  output tyr_pkg::bist_bus_t  bus,
  output logic                busy,
  output logic                done
);

  localparam int ABITS = $clog2(DEPTH);
  localparam logic [ABITS-1:0] TOP_ADDRESS = ABITS'(DEPTH - 1);

  // march c- elements
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  logic             running;
  logic             checkerboard;
  logic [2:0]       element;
  logic             second_op;
  logic [ABITS-1:0] address;

  logic op_write;
  logic op_value;
  logic single_op;
  logic descending;
  logic element_end;
  logic last_op;

  logic             issue_valid;
  logic             issue_write;
  logic [ABITS-1:0] issue_address;
  logic             issue_even;
  logic             issue_odd;
  logic             issue_last;

  logic             check_valid;
  logic [ABITS-1:0] check_address;
  logic             check_even;
  logic             check_odd;
  logic             check_last;

  logic engine_clk;

  // operation of the current step
  always_comb begin
    single_op = element == UP_W0 || element == UP_R0;
    descending = element == DOWN_R0_W1 || element == DOWN_R1_W0;
    op_write = element == UP_W0 || second_op;
    case (element)
      UP_R0_W1, DOWN_R0_W1: op_value = second_op;
      UP_R1_W0, DOWN_R1_W0: op_value = !second_op;
      default:              op_value = 1'b0;
    endcase
    element_end = descending ? address == '0 : address == TOP_ADDRESS;
    last_op = checkerboard && element == UP_R0 && element_end;
  end

  // the engine's clock runs from a start until done, and in reset. once busy
  // falls every register holds what it would load again.
  tyr_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy || start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // step through elements, addresses and backgrounds
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      checkerboard <= 1'b0;
      element <= UP_W0;
      second_op <= 1'b0;
      address <= '0;
    end else if (!busy && start) begin
      running <= 1'b1;
      checkerboard <= 1'b0;
      element <= UP_W0;
      second_op <= 1'b0;
      address <= '0;
    end else if (running) begin
      if (!single_op && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!element_end) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end else if (last_op) begin
          running <= 1'b0;
        end else begin
          if (element == UP_R0) begin
            element <= UP_W0;
            checkerboard <= 1'b1;
          end else begin
            element <= element + 1'b1;
          end
          address <= element == UP_R1_W0 || element == DOWN_R0_W1 ? TOP_ADDRESS : '0;
        end
      end
    end
  end

  // issue stage, the bus that the collars see
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= running;
      issue_last <= running && last_op;
    end
  end

  always_ff @(posedge engine_clk) begin
    issue_write <= op_write;
    issue_address <= address;
    issue_even <= op_value ^ (checkerboard & address[0]);
    issue_odd <= op_value ^ (checkerboard & !address[0]);
  end

  // compare stage, one cycle behind each read
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_last <= 1'b0;
    end else begin
      check_valid <= issue_valid && !issue_write;
      check_last <= issue_last;
    end
  end

  always_ff @(posedge engine_clk) begin
    check_address <= issue_address;
    check_even <= issue_even;
    check_odd <= issue_odd;
  end

  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (!busy && start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (check_last) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  // bus fields
  always_comb begin
    bus.mode = busy;
    bus.ce = issue_valid;
    bus.we = issue_write;
    bus.addr = 8'(issue_address);
    bus.check = check_valid;
    bus.check_addr = 8'(check_address);
    for (int i = 0; i < 128; i++) begin
      bus.wdata[i] = i % 2 == 0 ? issue_even : issue_odd;
      bus.expected[i] = i % 2 == 0 ? check_even : check_odd;
    end
  end

endmodule
