// ============================================================================
// mbist.sv
// March C- controller for all SRAM macros
// ============================================================================

module mbist #(
  parameter int NUM_MACROS = 13
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Control and result
  input  logic                  start,
  input  logic                  inject,
  input  logic [3:0]            sel,
  input  logic                  core_rst_active,
  input  logic                  pix_rst_active,
  output logic                  busy,
  output logic                  ev_done,
  output logic                  ev_refused,
  output logic                  ev_failed,
  output logic [NUM_MACROS-1:0] fail_flags,

  // Broadcast BIST bus
  output logic                  bist_en,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [8:0]            bist_addr,
  output logic                  bist_wdata,
  output logic                  bist_cmp,
  output logic [NUM_MACROS-1:0] bist_expect,
  input  logic [NUM_MACROS-1:0] bist_fail
);

  // The guard phases are longer than the one cycle the macros need. The core
  // pipeline, and with it the wrappers' bus registers, leaves reset only
  // while busy, so the first access waits for that release, the last compare
  // returns before bist_en falls, and the wrappers see bist_en fall before
  // busy ends.
  localparam int GUARD_CYCLES = 8;
  localparam int EXIT_CYCLES  = 4;
  localparam int LAST_ELEMENT = 5;

  typedef enum logic [2:0] {
    S_IDLE,
    S_ENTER,
    S_MARCH,
    S_LEAVE,
    S_EXIT
  } state_t;

  state_t     state;
  logic [3:0] guard;
  logic [2:0] element;
  logic [8:0] addr;
  logic       second_op;
  logic       accept;

  // ==========================================================================
  // March elements
  // ==========================================================================

  // up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0
  logic       descending;
  logic       two_ops;
  logic       read_value;
  logic       write_value;
  logic       first_is_write;
  logic       do_read;
  logic       do_write;
  logic       last_addr;

  assign descending     = (element >= 3'd3);
  assign two_ops        = (element != 3'd0) && (element != 3'd5);
  assign read_value     = (element == 3'd2) || (element == 3'd4);
  assign write_value    = (element == 3'd1) || (element == 3'd3);
  assign first_is_write = (element == 3'd0);
  assign do_write       = first_is_write | second_op;
  assign do_read        = ~do_write;
  assign last_addr      = descending ? (addr == 9'd0) : (addr == 9'd511);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  assign accept = start & core_rst_active & pix_rst_active & (state == S_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= S_IDLE;
      busy       <= 1'b0;
      guard      <= '0;
      element    <= '0;
      second_op  <= 1'b0;
      ev_done    <= 1'b0;
      ev_refused <= 1'b0;
      ev_failed  <= 1'b0;
    end else begin
      ev_done    <= 1'b0;
      ev_failed  <= 1'b0;
      ev_refused <= start & ~(core_rst_active & pix_rst_active);

      case (state)
        S_IDLE: begin
          if (accept) begin
            state <= S_ENTER;
            busy  <= 1'b1;
            guard <= '0;
          end
        end

        S_ENTER: begin
          guard <= guard + 4'd1;
          if (guard == 4'(GUARD_CYCLES - 1)) begin
            state     <= S_MARCH;
            element   <= '0;
            second_op <= 1'b0;
          end
        end

        S_MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (last_addr && element == 3'(LAST_ELEMENT)) begin
              state <= S_LEAVE;
              guard <= '0;
            end else if (last_addr) begin
              element <= element + 3'd1;
            end
          end
        end

        S_LEAVE: begin
          guard <= guard + 4'd1;
          if (guard == 4'(GUARD_CYCLES - 1)) begin
            state <= S_EXIT;
            guard <= '0;
          end
        end

        default: begin
          guard <= guard + 4'd1;
          if (guard == 4'(EXIT_CYCLES - 1)) begin
            state     <= S_IDLE;
            busy      <= 1'b0;
            ev_done   <= 1'b1;
            ev_failed <= |fail_flags;
          end
        end
      endcase
    end
  end

  // Address counter, held through the second operation of a step and the
  // last step of the test
  logic enter_done;
  logic addr_step;
  logic addr_load;
  logic addr_clock;

  assign enter_done = (state == S_ENTER) && (guard == 4'(GUARD_CYCLES - 1));
  assign addr_step  = (state == S_MARCH) && !(two_ops && !second_op)
                      && !(last_addr && element == 3'(LAST_ELEMENT));
  assign addr_load  = enter_done || addr_step;

  // The gates also open during reset, so that a reset that is already low
  // at start-up is taken at a clock edge
  clock_gate u_gate_addr (
    .clk    (clk),
    .enable (!rst_n || addr_load),
    .gclk   (addr_clock)
  );

  always_ff @(posedge addr_clock or negedge rst_n) begin
    if (!rst_n)
      addr <= '0;
    else if (enter_done)
      addr <= '0;
    else if (!last_addr)
      addr <= descending ? addr - 9'd1 : addr + 9'd1;
    else
      addr <= (element >= 3'd2) ? 9'd511 : 9'd0;
  end

  // ==========================================================================
  // Fail flags
  // ==========================================================================

  logic flags_clock;

  clock_gate u_gate_flags (
    .clk    (clk),
    .enable (!rst_n || accept || busy),
    .gclk   (flags_clock)
  );

  always_ff @(posedge flags_clock or negedge rst_n) begin
    if (!rst_n)
      fail_flags <= '0;
    else if (accept)
      fail_flags <= '0;
    else
      fail_flags <= fail_flags | bist_fail;
  end

  // ==========================================================================
  // Bus registers
  // ==========================================================================

  logic [NUM_MACROS-1:0] inject_mask;

  always_comb begin
    inject_mask = '0;
    for (int i = 0; i < NUM_MACROS; i++)
      inject_mask[i] = inject && (sel == 4'(i));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en     <= 1'b0;
      bist_men    <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_addr   <= '0;
      bist_wdata  <= 1'b0;
      bist_cmp    <= 1'b0;
      bist_expect <= '0;
    end else begin
      bist_en     <= (state == S_ENTER) || (state == S_MARCH) || (state == S_LEAVE);
      bist_men    <= (state == S_MARCH);
      bist_wen    <= (state == S_MARCH) && do_write;
      bist_ren    <= (state == S_MARCH) && do_read;
      bist_addr   <= addr;
      bist_wdata  <= write_value;
      bist_cmp    <= (state == S_MARCH) && do_read;
      bist_expect <= {NUM_MACROS{read_value}} ^ inject_mask;
    end
  end

endmodule
