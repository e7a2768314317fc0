// Test access port controller

module sru_tap (
  input  wire        tck,
  input  wire        trst_n,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,

  output wire        run_request,
  input  wire [17:0] bist_status
);

  localparam [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam [3:0] SELECT_DR        = 4'd2;
  localparam [3:0] CAPTURE_DR       = 4'd3;
  localparam [3:0] SHIFT_DR         = 4'd4;
  localparam [3:0] EXIT1_DR         = 4'd5;
  localparam [3:0] PAUSE_DR         = 4'd6;
  localparam [3:0] EXIT2_DR         = 4'd7;
  localparam [3:0] UPDATE_DR        = 4'd8;
  localparam [3:0] SELECT_IR        = 4'd9;
  localparam [3:0] CAPTURE_IR       = 4'd10;
  localparam [3:0] SHIFT_IR         = 4'd11;
  localparam [3:0] EXIT1_IR         = 4'd12;
  localparam [3:0] PAUSE_IR         = 4'd13;
  localparam [3:0] EXIT2_IR         = 4'd14;
  localparam [3:0] UPDATE_IR        = 4'd15;

  localparam [7:0]  INSTR_IDCODE       = 8'h01;
  localparam [7:0]  INSTR_MBIST_CTRL   = 8'h02;
  localparam [7:0]  INSTR_MBIST_STATUS = 8'h03;
  localparam [31:0] IDCODE_VALUE       = 32'h1535_2001;

  // Step the controller state
  reg [3:0] state;
  reg [3:0] state_next;

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // Shift the instruction register
  reg [7:0] ir_shift;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= 8'h01;
    else if (state == CAPTURE_IR)
      ir_shift <= 8'b0000_0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[7:1]};
  end

  // Update the instruction on the falling edge
  reg [7:0] instruction;

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= INSTR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= INSTR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  wire select_idcode = (instruction == INSTR_IDCODE);
  wire select_ctrl   = (instruction == INSTR_MBIST_CTRL);
  wire select_status = (instruction == INSTR_MBIST_STATUS);

  // Capture and shift the selected data register
  reg        run_bit;
  reg [31:0] dr_shift;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode)
        dr_shift <= IDCODE_VALUE;
      else if (select_ctrl)
        dr_shift <= {31'd0, run_bit};
      else if (select_status)
        dr_shift <= {14'd0, bist_status};
      else
        dr_shift <= 32'd0;
    end else if (state == SHIFT_DR) begin
      if (select_idcode)
        dr_shift <= {tdi, dr_shift[31:1]};
      else if (select_status)
        dr_shift <= {14'd0, tdi, dr_shift[17:1]};
      else
        dr_shift <= {31'd0, tdi};
    end
  end

  // Update the run request on the falling edge
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      run_bit <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      run_bit <= 1'b0;
    else if (state == UPDATE_DR && select_ctrl)
      run_bit <= dr_shift[0];
  end

  assign run_request = run_bit;

  // Drive the test data output on the falling edge
  reg tdo_q;

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo_q <= 1'b0;
    else if (state == SHIFT_IR)
      tdo_q <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo_q <= dr_shift[0];
    else
      tdo_q <= 1'b0;
  end

  assign tdo = tdo_q;

endmodule
