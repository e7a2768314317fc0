// March C- memory BIST sequencer

module sru_mbist (
  input  wire        clk,
  input  wire        core_reset,
  input  wire        scan_en,

  input  wire        tck,
  input  wire        run_request,
  output wire [17:0] status_tck,

  output wire        bist_request,
  input  wire        bist_grant,
  output wire        bist_release,
  output wire        bist_busy,

  output wire        bist_sel,
  output wire        bist_valid,
  output wire        bist_write,
  output wire [10:0] bist_addr,
  output wire        bist_data,
  output wire        bist_clear,
  input  wire [13:0] bist_fail
);

  localparam [3:0] IDLE         = 4'd0;
  localparam [3:0] START_SETTLE = 4'd1;
  localparam [3:0] WAIT_GRANT   = 4'd2;
  localparam [3:0] SELECT_WAIT  = 4'd3;
  localparam [3:0] CLEAR        = 4'd4;
  localparam [3:0] MARCH        = 4'd5;
  localparam [3:0] DRAIN        = 4'd6;
  localparam [3:0] DESELECT     = 4'd7;
  localparam [3:0] WAIT_UNGRANT = 4'd8;
  localparam [3:0] END_SETTLE   = 4'd9;
  localparam [3:0] RESET_SETTLE = 4'd10;

  // The status bits cross to tck on separate synchronizers. Results change at
  // least SETTLE_CYCLES before done rises and after done falls, the core reset
  // included, which keeps a capture consistent for any tck faster than 1 MHz.
  localparam [9:0] SETTLE_CYCLES = 10'd1023;

  // The select fans out to every collar and mux, so it gets time to settle
  // before the first command and after the last one.
  localparam [9:0] SELECT_CYCLES = 10'd15;

  // Bring the run request into the clock domain
  // The synchronizer has no reset, so the request is already valid when the
  // core leaves reset and a request held through reset is not taken as a rise.
  wire request_sync;

  sru_sync u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (run_request),
    .q     (request_sync)
  );

  // Arm on a low request, so a new run needs the request to fall and rise
  reg armed;

  // Report a run cut short by the core reset
  reg reset_abort;

  // Run the control state machine
  reg [3:0]  state;
  reg [9:0]  wait_count;
  reg        after_reset;
  reg        aborting;
  reg        request_q;
  reg        release_q;
  reg        select_q;
  reg        clear_q;
  reg        engine_start;
  reg        busy;
  reg        done;
  reg        pass;
  reg        aborted;
  reg [13:0] fail_status;

  wire march_done;
  wire wait_over = (wait_count == 10'd0);
  wire abort_now = ~request_sync & ~aborting;

  // Take a new request at once, so chunk control stops starting chunks
  // while the status settles. Not in WAIT_UNGRANT, where chunk control
  // must first see the request low after the release.
  wire take_state = (state == IDLE) | (state == RESET_SETTLE) | (state == END_SETTLE);
  wire take       = armed & request_sync & ~request_q & take_state;

  // Stop the engine one cycle after an abort, to keep the request off its
  // address path
  reg engine_stop;

  always @(posedge clk) begin
    // Clear done at once and the results a settle window later
    if (core_reset) begin
      state        <= RESET_SETTLE;
      engine_stop  <= 1'b0;
      wait_count   <= SETTLE_CYCLES;
      after_reset  <= 1'b1;
      reset_abort  <= 1'b0;
      aborting     <= 1'b0;
      armed        <= 1'b0;
      request_q    <= 1'b0;
      release_q    <= 1'b0;
      select_q     <= 1'b0;
      clear_q      <= 1'b0;
      engine_start <= 1'b0;
      busy         <= 1'b0;
      done         <= 1'b0;
    end else begin
      if (!request_sync)
        armed <= 1'b1;
      if (take) begin
        armed     <= 1'b0;
        request_q <= 1'b1;
      end
      after_reset  <= 1'b0;
      engine_stop  <= abort_now;
      release_q    <= 1'b0;
      clear_q      <= 1'b0;
      engine_start <= 1'b0;
      if (!wait_over)
        wait_count <= wait_count - 10'd1;

      case (state)
        // A request held through the reset was a run cut short
        RESET_SETTLE: begin
          if (after_reset)
            reset_abort <= request_sync;
          if (wait_over) begin
            pass        <= 1'b0;
            aborted     <= reset_abort;
            fail_status <= 14'd0;
            if (reset_abort) begin
              wait_count <= SETTLE_CYCLES;
              state      <= END_SETTLE;
            end else begin
              state <= IDLE;
            end
          end
        end

        IDLE: begin
          if (take || request_q) begin
            busy       <= 1'b1;
            done       <= 1'b0;
            aborting   <= 1'b0;
            wait_count <= SETTLE_CYCLES;
            state      <= START_SETTLE;
          end
        end

        // Keep the results until done has been low for the settle window.
        // An abort here still waits for the grant, which the request
        // already asks for.
        START_SETTLE: begin
          if (abort_now)
            aborting <= 1'b1;
          if (wait_over) begin
            pass        <= 1'b0;
            aborted     <= aborting | abort_now;
            fail_status <= 14'd0;
            state       <= WAIT_GRANT;
          end
        end

        // Hold the request until the grant even when aborting, so the core
        // always sees request, grant and release in that order
        WAIT_GRANT: begin
          if (abort_now)
            aborting <= 1'b1;
          if (bist_grant) begin
            if (abort_now || aborting) begin
              aborted    <= 1'b1;
              request_q  <= 1'b0;
              release_q  <= 1'b1;
              state      <= WAIT_UNGRANT;
            end else begin
              select_q   <= 1'b1;
              wait_count <= SELECT_CYCLES;
              state      <= SELECT_WAIT;
            end
          end
        end

        SELECT_WAIT: begin
          if (abort_now) begin
            aborting   <= 1'b1;
            wait_count <= SELECT_CYCLES;
            state      <= DRAIN;
          end else if (wait_over) begin
            clear_q <= 1'b1;
            state   <= CLEAR;
          end
        end

        CLEAR: begin
          if (abort_now) begin
            aborting   <= 1'b1;
            wait_count <= SELECT_CYCLES;
            state      <= DRAIN;
          end else begin
            engine_start <= 1'b1;
            state        <= MARCH;
          end
        end

        MARCH: begin
          if (abort_now) begin
            aborting   <= 1'b1;
            wait_count <= SELECT_CYCLES;
            state      <= DRAIN;
          end else if (march_done) begin
            wait_count <= SELECT_CYCLES;
            state      <= DRAIN;
          end
        end

        // Let the collar pipelines and compares finish, then take the result
        DRAIN: begin
          if (abort_now)
            aborting <= 1'b1;
          if (wait_over) begin
            fail_status <= bist_fail;
            pass        <= ~(|bist_fail) & ~aborting & ~abort_now;
            aborted     <= aborting | abort_now;
            select_q    <= 1'b0;
            wait_count  <= SELECT_CYCLES;
            state       <= DESELECT;
          end
        end

        DESELECT: begin
          if (wait_over) begin
            request_q <= 1'b0;
            release_q <= 1'b1;
            state     <= WAIT_UNGRANT;
          end
        end

        WAIT_UNGRANT: begin
          if (!bist_grant) begin
            wait_count <= SETTLE_CYCLES;
            state      <= END_SETTLE;
          end
        end

        END_SETTLE: begin
          if (wait_over) begin
            busy  <= 1'b0;
            done  <= 1'b1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Gate the march engine clock outside a run
  // The enable covers one cycle after the march so that the last command and
  // the finished flag are cleared before the clock stops.
  wire engine_clk;
  reg  engine_on;
  reg  valid_q;
  reg  finished;

  sru_clock_gate u_engine_gate (
    .clk_in      (clk),
    .enable      (engine_on | valid_q | finished | engine_start | core_reset),
    .test_enable (scan_en),
    .clk_out     (engine_clk)
  );

  // Step March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  reg [2:0]  element;
  reg        second;
  reg [10:0] address;
  reg        write_q;
  reg [10:0] addr_q;
  reg        data_q;

  wire descending   = (element == 3'd3) | (element == 3'd4);
  wire two_ops      = (element != 3'd0) & (element != 3'd5);
  wire read_value   = (element == 3'd2) | (element == 3'd4);
  wire last_address = descending ? (address == 11'd0) : (address == 11'd2047);
  wire last_element = (element == 3'd5);
  wire next_descend = (element == 3'd2) | (element == 3'd3);

  wire op_write = (element == 3'd0) | second;
  wire op_data  = second ? ~read_value : read_value;

  always @(posedge engine_clk) begin
    if (core_reset) begin
      engine_on <= 1'b0;
      element   <= 3'd0;
      second    <= 1'b0;
      address   <= 11'd0;
      valid_q   <= 1'b0;
      write_q   <= 1'b0;
      addr_q    <= 11'd0;
      data_q    <= 1'b0;
      finished  <= 1'b0;
    end else if (engine_start) begin
      engine_on <= 1'b1;
      element   <= 3'd0;
      second    <= 1'b0;
      address   <= 11'd0;
      valid_q   <= 1'b0;
      finished  <= 1'b0;
    end else if (engine_on) begin
      valid_q <= 1'b1;
      write_q <= op_write;
      addr_q  <= address;
      data_q  <= op_data;

      if (engine_stop) begin
        engine_on <= 1'b0;
        valid_q   <= 1'b0;
      end else if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address)
          address <= descending ? address - 11'd1 : address + 11'd1;
        else if (last_element) begin
          engine_on <= 1'b0;
          finished  <= 1'b1;
        end else begin
          element <= element + 3'd1;
          address <= next_descend ? 11'd2047 : 11'd0;
        end
      end
    end else begin
      valid_q  <= 1'b0;
      finished <= 1'b0;
    end
  end

  assign march_done = finished;

  // Drive the select from the named buffer
  BUFx2_ASAP7_75t_R u_bist_sel_buf (
    .A (select_q),
    .Y (bist_sel)
  );

  assign bist_valid = valid_q;
  assign bist_write = write_q;
  assign bist_addr  = addr_q;
  assign bist_data  = data_q;
  assign bist_clear = clear_q;

  assign bist_request = request_q | take;
  assign bist_release = release_q;
  assign bist_busy    = busy;

  // Bring the status into the tck domain
  wire [17:0] status_clk = {fail_status, aborted, pass, done, busy};

  genvar k;
  generate
    for (k = 0; k < 18; k = k + 1) begin : status_sync
      sru_sync u_sync (
        .clk   (tck),
        .reset (1'b0),
        .d     (status_clk[k]),
        .q     (status_tck[k])
      );
    end
  endgenerate

endmodule
