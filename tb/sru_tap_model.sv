// Test access port of a neighbour on the chain

`timescale 1ns/1ps

module sru_tap_model #(
  parameter logic [31:0] IDCODE = 32'h15352001
) (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR,
    EXIT2_DR, UPDATE_DR, SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  logic [7:0] ir;
  logic [7:0] ir_shift;
  logic [31:0] dr_shift;

  wire select_idcode = (ir == 8'h01);

  // Step the controller
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      case (state)
        TEST_LOGIC_RESET: state <= tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_DR:        state <= tms ? SELECT_IR : CAPTURE_DR;
        CAPTURE_DR:       state <= tms ? EXIT1_DR : SHIFT_DR;
        SHIFT_DR:         state <= tms ? EXIT1_DR : SHIFT_DR;
        EXIT1_DR:         state <= tms ? UPDATE_DR : PAUSE_DR;
        PAUSE_DR:         state <= tms ? EXIT2_DR : PAUSE_DR;
        EXIT2_DR:         state <= tms ? UPDATE_DR : SHIFT_DR;
        UPDATE_DR:        state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        SELECT_IR:        state <= tms ? TEST_LOGIC_RESET : CAPTURE_IR;
        CAPTURE_IR:       state <= tms ? EXIT1_IR : SHIFT_IR;
        SHIFT_IR:         state <= tms ? EXIT1_IR : SHIFT_IR;
        EXIT1_IR:         state <= tms ? UPDATE_IR : PAUSE_IR;
        PAUSE_IR:         state <= tms ? EXIT2_IR : PAUSE_IR;
        EXIT2_IR:         state <= tms ? UPDATE_IR : SHIFT_IR;
        UPDATE_IR:        state <= tms ? SELECT_DR : RUN_TEST_IDLE;
        default:          state <= TEST_LOGIC_RESET;
      endcase
    end
  end

  // Capture and shift the registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= 8'h01;
      ir_shift <= 8'h01;
      dr_shift <= 32'h0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= 8'h01;
        CAPTURE_IR:       ir_shift <= 8'h01;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[7:1]};
        UPDATE_IR:        ir <= ir_shift;
        CAPTURE_DR:       dr_shift <= select_idcode ? IDCODE : 32'h0;
        SHIFT_DR:         dr_shift <= select_idcode ? {tdi, dr_shift[31:1]} : {31'h0, tdi};
        default:          ;
      endcase
    end
  end

  // Drive TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
