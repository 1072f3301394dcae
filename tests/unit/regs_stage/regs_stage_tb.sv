// ============================================================================
// regs_stage_tb.sv : register unit access steps and APB transfer cycles
// ============================================================================

`timescale 1ns/1ps

module regs_stage_tb;

`define UNIT_WATCHDOG 20ms
`include "unit_harness.svh"

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real PCLK_PERIOD  = 20.0;
  localparam real FAST_PERIOD  = 10.1725;
  localparam real SLOW_PERIOD  = 11.6257;
  localparam int  RESET_CYCLES = 8;

  real  core_period = FAST_PERIOD;
  logic core_clk    = 1'b0;
  logic pclk        = 1'b0;
  logic core_rst_n  = 1'b0;
  logic presetn     = 1'b0;

  always begin
    #(core_period / 2.0);
    core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // core_rst_n falls between edges and rises 1 ns after one, as the reset
  // synchronizer drives it
  task automatic core_reset();
    @(posedge core_clk);
    #3;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [11:0]  paddr   = '0;
  logic         psel    = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite  = 1'b0;
  logic [31:0]  pwdata  = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;

  logic         slave_req_n;
  logic [11:0]  slave_req_addr;
  logic [31:0]  slave_req_wdata;
  logic         slave_req_write;

  // The bench drives the unit's request itself while direct is set, and
  // through the APB slave otherwise
  bit           direct          = 1'b1;
  logic         bench_req_n     = 1'b1;
  logic [11:0]  bench_req_addr  = '0;
  logic [31:0]  bench_req_wdata = '0;
  logic         bench_req_write = 1'b0;

  logic         req_n;
  logic [11:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         req_write;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic         ack_error;
  logic         core_in_reset;
  logic         irq_level;

  assign req_n     = direct ? bench_req_n : slave_req_n;
  assign req_addr  = direct ? bench_req_addr : slave_req_addr;
  assign req_wdata = direct ? bench_req_wdata : slave_req_wdata;
  assign req_write = direct ? bench_req_write : slave_req_write;

  logic         tmpl_en0;
  logic         tmpl_we0;
  logic [3:0]   tmpl_wmask0;
  logic [7:0]   tmpl_addr0;
  logic [31:0]  tmpl_wdata0;
  logic [31:0]  tmpl_rdata0;

  logic         rep_push = 1'b0;
  logic [95:0]  rep_data = '0;
  logic [95:0]  rep_head;
  logic [4:0]   rep_count;
  logic         rep_overflow;
  logic         rep_pop;

  logic         stream_live    = 1'b0;
  logic         stream_restart = 1'b0;
  logic         bank_busy      = 1'b0;
  logic         block_done     = 1'b0;
  logic         overrun        = 1'b0;
  logic         primed         = 1'b0;
  logic         armed          = 1'b0;
  logic         capturing      = 1'b0;
  logic         solver_busy    = 1'b0;
  logic         tracking       = 1'b0;

  logic         bank_enable;
  logic         det_enable;
  logic         track_enable;
  logic         track_reset;
  logic [5:0]   cfg_mag_shift;
  logic [3:0]   cfg_nf_shift;
  logic [15:0]  cfg_thresh;
  logic [15:0]  cfg_prime;
  logic [7:0]   cfg_stop;
  logic [15:0]  cfg_holdoff;
  logic [7:0]   cfg_fraction;
  logic [191:0] cfg_mic_pos;
  logic [15:0]  cfg_sound;
  logic [15:0]  cfg_start_x;
  logic [15:0]  cfg_start_y;
  logic [15:0]  cfg_start_z;
  logic [15:0]  cfg_zmin;
  logic [3:0]   cfg_max_iter;
  logic [31:0]  cfg_det_floor;
  logic [7:0]   cfg_alpha;
  logic [7:0]   cfg_beta;
  logic [15:0]  cfg_lost;

  upt_apb_slave u_apb_slave (
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .irq           (irq),
    .req_n         (slave_req_n),
    .req_addr      (slave_req_addr),
    .req_wdata     (slave_req_wdata),
    .req_write     (slave_req_write),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .core_in_reset (core_in_reset),
    .irq_level     (irq_level)
  );

  upt_regs #(
    .LANES (4)
  ) u_regs (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_enable    (1'b0),
    .req_n          (req_n),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_write      (req_write),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .core_in_reset  (core_in_reset),
    .irq_level      (irq_level),
    .tmpl_en0       (tmpl_en0),
    .tmpl_we0       (tmpl_we0),
    .tmpl_wmask0    (tmpl_wmask0),
    .tmpl_addr0     (tmpl_addr0),
    .tmpl_wdata0    (tmpl_wdata0),
    .tmpl_rdata0    (tmpl_rdata0),
    .rep_head       (rep_head),
    .rep_count      (rep_count),
    .rep_overflow   (rep_overflow),
    .rep_pop        (rep_pop),
    .stream_live    (stream_live),
    .stream_restart (stream_restart),
    .bank_busy      (bank_busy),
    .block_done     (block_done),
    .overrun        (overrun),
    .primed         (primed),
    .armed          (armed),
    .capturing      (capturing),
    .solver_busy    (solver_busy),
    .tracking       (tracking),
    .track_drop     (1'b0),
    .bank_enable    (bank_enable),
    .det_enable     (det_enable),
    .track_enable   (track_enable),
    .track_reset    (track_reset),
    .cfg_mag_shift  (cfg_mag_shift),
    .cfg_nf_shift   (cfg_nf_shift),
    .cfg_thresh     (cfg_thresh),
    .cfg_prime      (cfg_prime),
    .cfg_stop       (cfg_stop),
    .cfg_holdoff    (cfg_holdoff),
    .cfg_fraction   (cfg_fraction),
    .cfg_mic_pos    (cfg_mic_pos),
    .cfg_sound      (cfg_sound),
    .cfg_start_x    (cfg_start_x),
    .cfg_start_y    (cfg_start_y),
    .cfg_start_z    (cfg_start_z),
    .cfg_zmin       (cfg_zmin),
    .cfg_max_iter   (cfg_max_iter),
    .cfg_det_floor  (cfg_det_floor),
    .cfg_alpha      (cfg_alpha),
    .cfg_beta       (cfg_beta),
    .cfg_lost       (cfg_lost)
  );

  upt_report_fifo u_report_fifo (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_enable (1'b0),
    .push        (rep_push),
    .push_data   (rep_data),
    .pop         (rep_pop),
    .head        (rep_head),
    .count       (rep_count),
    .overflow    (rep_overflow)
  );

  // Port 1 stays idle
  upt_sram_256x32 u_tmpl (
    .clk         (core_clk),
    .test_enable (1'b0),
    .en0         (tmpl_en0),
    .we0         (tmpl_we0),
    .wmask0      (tmpl_wmask0),
    .addr0       (tmpl_addr0),
    .wdata0      (tmpl_wdata0),
    .rdata0      (tmpl_rdata0),
    .en1         (1'b0),
    .addr1       (8'd0),
    .rdata1      ()
  );

  // ==========================================================================
  // Register model
  // ==========================================================================

  typedef enum int {READ_ONLY, READ_WRITE, WRITE_ONLY, CLEAR_ONE} access_t;

  typedef struct {
    logic [11:0] addr;
    access_t     access;
    logic [31:0] mask;
    logic [31:0] reset;
  } register_t;

  register_t   registers [$];
  logic [31:0] model [logic [11:0]];
  logic [31:0] template_model [256];

  task automatic add(input logic [11:0] addr, input access_t access, input logic [31:0] mask,
                     input logic [31:0] reset);
    register_t entry;
    entry.addr   = addr;
    entry.access = access;
    entry.mask   = mask;
    entry.reset  = reset;
    registers.push_back(entry);
  endtask

  initial begin
    add(12'h000, READ_ONLY,  32'hFFFF_FFFF, ID_VALUE);
    add(12'h004, READ_ONLY,  32'hFFFF_FFFF, 32'h0008_FF64);
    add(ADDR_CTRL, READ_WRITE, 32'h0000_0007, CTRL_RESET);
    add(ADDR_STATUS, READ_ONLY, 32'h0000_1F3F, 32'h0000_0000);
    add(ADDR_IRQ_STATUS, CLEAR_ONE, 32'h0000_001F, 32'h0000_0000);
    add(ADDR_IRQ_ENABLE, READ_WRITE, 32'h0000_001F, 32'h0000_0000);
    add(ADDR_PERF_SNAP, WRITE_ONLY, 32'h0000_0000, 32'h0000_0000);
    add(12'h01C, READ_ONLY,  32'hFFFF_FFFF, 32'h0000_0000);
    add(ADDR_BLOCKS_SNAP, READ_ONLY, 32'hFFFF_FFFF, 32'h0000_0000);
    for (int r = 0; r < REGISTERS; r++) begin
      add(REGISTER_ADDR[r], READ_WRITE, REGISTER_MASK[r], REGISTER_RESET[r]);
    end
    add(12'h0C0, READ_ONLY,  32'hFFFF_FFFF, 32'h0000_0000);
    add(12'h0C4, READ_ONLY,  32'hFFFF_FFFF, 32'h0000_0000);
    add(ADDR_REPORT2, READ_ONLY, 32'hFFFF_FFFF, 32'h0000_0000);
    add(ADDR_REPORT_POP, WRITE_ONLY, 32'h0000_0000, 32'h0000_0000);
  end

  task automatic model_reset();
    foreach (registers[i]) begin
      model[registers[i].addr] = registers[i].reset;
    end
  endtask

  // Registers that follow the unit's inputs
  logic [95:0] report_model [$];

  function automatic logic [31:0] expected_value(input logic [11:0] addr);
    logic [95:0] head;
    head = (report_model.size() == 0) ? 96'd0 : report_model[0];
    case (addr)
      ADDR_STATUS:     return {19'd0, 5'(report_model.size()), 2'd0, tracking, solver_busy, capturing, armed,
                               primed, stream_live};
      ADDR_IRQ_STATUS: return {27'd0, model[ADDR_IRQ_STATUS][4:1], report_model.size() != 0};
      12'h0C0:         return head[31:0];
      12'h0C4:         return head[63:32];
      ADDR_REPORT2:    return head[95:64];
      default:         return model[addr];
    endcase
  endfunction

  // A read-write register as its configuration outputs show it. CTRL shows
  // bits 2:0, and IRQ_ENABLE has no output.
  function automatic logic [31:0] output_word(input logic [11:0] addr);
    case (addr)
      ADDR_CTRL: return {29'd0, track_enable, det_enable, bank_enable};
      12'h040:   return {cfg_thresh, 4'd0, cfg_nf_shift, 2'd0, cfg_mag_shift};
      12'h044:   return {16'd0, cfg_prime};
      12'h048:   return {cfg_holdoff, 8'd0, cfg_stop};
      12'h04C:   return {24'd0, cfg_fraction};
      12'h080:   return cfg_mic_pos[31:0];
      12'h084:   return cfg_mic_pos[63:32];
      12'h088:   return cfg_mic_pos[95:64];
      12'h08C:   return cfg_mic_pos[127:96];
      12'h090:   return cfg_mic_pos[159:128];
      12'h094:   return cfg_mic_pos[191:160];
      12'h098:   return {16'd0, cfg_sound};
      12'h09C:   return {cfg_start_y, cfg_start_x};
      12'h0A0:   return {cfg_zmin, cfg_start_z};
      12'h0A4:   return {28'd0, cfg_max_iter};
      12'h0A8:   return cfg_det_floor;
      12'h0AC:   return {cfg_lost, cfg_beta, cfg_alpha};
      default:   return 32'd0;
    endcase
  endfunction

  // ==========================================================================
  // Access steps
  // ==========================================================================

  // Core edges are counted from the edge after which req_n falls, and step
  // s is the core cycle after edge s. The two synchronizer stages take
  // edges 1 and 2, and edge 3 is the request edge. The decode, gather and
  // answer steps are the three cycles after it, so a register write takes
  // effect at edge 5 and ack rises at edge 6. The template port is used in
  // the gather step: a template write is taken and answered at edge 5, and
  // a template read is answered at edge 7.
  localparam int REQUEST_EDGE        = 3;
  localparam int DECODE_STEP         = REQUEST_EDGE;
  localparam int GATHER_STEP         = DECODE_STEP + 1;
  localparam int ANSWER_STEP         = GATHER_STEP + 1;
  localparam int WRITE_EDGE          = GATHER_STEP + 1;
  localparam int ANSWER_EDGE         = ANSWER_STEP + 1;
  localparam int TEMPLATE_WRITE_EDGE = DECODE_STEP + 2;
  localparam int TEMPLATE_READ_EDGE  = DECODE_STEP + 4;
  localparam int WATCH_EDGES         = 24;
  localparam int TAIL_EDGES          = 2;

  // Stimulus placed on the steps of one access
  typedef enum int {
    PLAIN,
    STATUS_CHANGES,
    PUSH_IN_DECODE,
    PUSH_IN_GATHER,
    BUSY_IN_DECODE,
    BUSY_IN_GATHER,
    OVERRUN_IN_DECODE,
    OVERRUN_IN_GATHER,
    RESET_AT_STEP
  } scenario_t;

  scenario_t scenario   = PLAIN;
  int        reset_step = 0;
  logic [5:0] status_values [3];

  // Outputs 1 ns after each edge of an access
  typedef struct {
    logic        ack;
    logic        template_enable;
    logic        template_write;
    logic [7:0]  template_word;
    logic [31:0] template_data;
    logic        pop;
    logic        track_reset;
    logic        irq_level;
    logic        in_reset;
    logic [31:0] word;
  } sample_t;

  sample_t seen [WATCH_EDGES + 1];
  int      last_step;

  function automatic sample_t take_sample(input logic [11:0] addr);
    sample_t sample;
    sample.ack             = ack;
    sample.template_enable = tmpl_en0;
    sample.template_write  = tmpl_en0 & tmpl_we0;
    sample.template_word   = tmpl_addr0;
    sample.template_data   = tmpl_wdata0;
    sample.pop             = rep_pop;
    sample.track_reset     = track_reset;
    sample.irq_level       = irq_level;
    sample.in_reset        = ~core_rst_n;
    sample.word            = output_word(addr);
    return sample;
  endfunction

  // A ternary of two string literals is a packed value as wide as the
  // longer one, so the shorter would print with leading blanks
  function automatic string choose(input bit first, input string first_text, input string second_text);
    if (first) begin
      return first_text;
    end
    return second_text;
  endfunction

  task automatic set_status(input logic [5:0] value);
    {tracking, solver_busy, capturing, armed, primed, stream_live} = value;
  endtask

  // Called 1 ns after each edge, once the outputs are sampled, to set the
  // inputs of the step that the edge starts
  task automatic drive_step(input int step);
    case (scenario)
      STATUS_CHANGES: begin
        if (step == 0) set_status(status_values[0]);
        if (step == GATHER_STEP) set_status(status_values[1]);
        if (step == GATHER_STEP + 1) set_status(status_values[2]);
      end
      PUSH_IN_DECODE, PUSH_IN_GATHER: begin
        rep_push = step == (scenario == PUSH_IN_DECODE ? DECODE_STEP : GATHER_STEP);
      end
      BUSY_IN_DECODE, BUSY_IN_GATHER: begin
        bank_busy = step == (scenario == BUSY_IN_DECODE ? DECODE_STEP : GATHER_STEP);
      end
      OVERRUN_IN_DECODE, OVERRUN_IN_GATHER: begin
        overrun = step == (scenario == OVERRUN_IN_DECODE ? DECODE_STEP : GATHER_STEP);
      end
      RESET_AT_STEP: begin
        if (step == reset_step + RESET_CYCLES) begin
          core_rst_n = 1'b1;
        end
        if (step == reset_step) begin
          #2;
          core_rst_n = 1'b0;
        end
      end
      default: begin
      end
    endcase
  endtask

  // The request is raised 1 ns after a core edge once ack is low, and held
  // until TAIL_EDGES after ack rises or WATCH_EDGES without it, as the
  // slave holds it for at least two pclk edges. answer is the edge of ack,
  // or -1.
  task automatic core_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                             output logic [31:0] rdata, output logic error, output int answer);
    int step;
    rdata  = 'x;
    error  = 1'bx;
    answer = -1;
    @(posedge core_clk);
    #1;
    while (ack !== 1'b0) begin
      @(posedge core_clk);
      #1;
    end
    bench_req_addr  = addr;
    bench_req_wdata = data;
    bench_req_write = write;
    bench_req_n     = 1'b0;
    seen[0]         = take_sample(addr);
    drive_step(0);
    step = 0;
    while (step < WATCH_EDGES && (answer < 0 || step < answer + TAIL_EDGES)) begin
      @(posedge core_clk);
      #1;
      step++;
      seen[step] = take_sample(addr);
      if (ack === 1'b1 && answer < 0) begin
        answer = step;
        rdata  = ack_rdata;
        error  = ack_error;
      end else if (ack !== 1'b0 && ack !== 1'b1) begin
        fail($sformatf("ack %b at edge %0d of an access to %h", ack, step, addr));
      end
      drive_step(step);
    end
    last_step       = step;
    bench_req_n     = 1'b1;
    bench_req_addr  = 12'($urandom());
    bench_req_wdata = $urandom();
    bench_req_write = 1'($urandom());
    scenario        = PLAIN;
  endtask

  // An access answered at the edge given, with the data and error given
  task automatic expect_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                               input logic [31:0] want_data, input logic want_error, input int want_edge,
                               input string label);
    logic [31:0] rdata;
    logic        error;
    int          answer;
    core_access(write, addr, data, rdata, error, answer);
    if (answer != want_edge) begin
      fail($sformatf("%s: %s %h answered at edge %0d, expected %0d", label, choose(write, "write", "read"), addr,
                     answer, want_edge));
    end else if (error !== want_error || rdata !== want_data) begin
      fail($sformatf("%s: %s %h gave %h error %b, expected %h error %b", label, choose(write, "write", "read"), addr,
                     rdata, error, want_data, want_error));
    end
  endtask

  // The template port is enabled in the gather step alone, so the memory
  // takes the access at the edge that ends it
  task automatic expect_template_port(input bit write, input logic [7:0] word, input logic [31:0] data,
                                      input string label);
    for (int s = 0; s <= last_step; s++) begin
      if (seen[s].template_enable !== (s == GATHER_STEP)) begin
        fail($sformatf("%s: tmpl_en0 %b after edge %0d", label, seen[s].template_enable, s));
      end
    end
    if (seen[GATHER_STEP].template_write !== write || seen[GATHER_STEP].template_word !== word
        || (write && seen[GATHER_STEP].template_data !== data)) begin
      fail($sformatf("%s: template port we %b word %0d data %h in the gather step", label,
                     seen[GATHER_STEP].template_write, seen[GATHER_STEP].template_word,
                     seen[GATHER_STEP].template_data));
    end
  endtask

  task automatic expect_no_template_port(input string label);
    for (int s = 0; s <= last_step; s++) begin
      if (seen[s].template_enable !== 1'b0) begin
        fail($sformatf("%s: tmpl_en0 %b after edge %0d", label, seen[s].template_enable, s));
      end
    end
  endtask

  // ==========================================================================
  // Core-side stimulus
  // ==========================================================================

  task automatic push_report(input logic [95:0] data);
    @(posedge core_clk);
    #1;
    rep_push = 1'b1;
    rep_data = data;
    @(posedge core_clk);
    #1;
    rep_push = 1'b0;
    report_model.push_back(data);
  endtask

  function automatic logic [95:0] random_report();
    return {$urandom(), $urandom(), $urandom() | 32'h1};
  endfunction

  // ==========================================================================
  // Register accesses at the core
  // ==========================================================================

  // Every register read, then every read-write register written with the
  // configuration outputs holding the old value through the gather step
  // and the new one from the edge that ends it
  task automatic register_steps();
    foreach (registers[i]) begin
      expect_access(1'b0, registers[i].addr, 32'd0, expected_value(registers[i].addr), 1'b0, ANSWER_EDGE,
                    "reset values");
    end

    foreach (registers[i]) begin
      logic [11:0] addr;
      logic [31:0] value;
      logic [31:0] old_value;
      logic [31:0] rdata;
      logic        error;
      int          answer;
      addr = registers[i].addr;
      if (registers[i].access != READ_WRITE || addr == ADDR_CTRL || addr == ADDR_IRQ_ENABLE) begin
        continue;
      end
      old_value = model[addr];
      value     = $urandom() & registers[i].mask;
      if (value == old_value) begin
        value = ~old_value & registers[i].mask;
      end
      core_access(1'b1, addr, value | ~registers[i].mask, rdata, error, answer);
      model[addr] = value;
      if (answer != ANSWER_EDGE || error !== 1'b0 || rdata !== 32'd0) begin
        fail($sformatf("write %h answered at edge %0d with %h error %b", addr, answer, rdata, error));
      end
      for (int s = 0; s <= last_step; s++) begin
        logic [31:0] want;
        want = (s < WRITE_EDGE) ? old_value : value;
        if (seen[s].word !== want) begin
          fail($sformatf("write %h: outputs %h after edge %0d, expected %h", addr, seen[s].word, s, want));
        end
      end
      expect_no_template_port($sformatf("write %h", addr));
    end

    foreach (registers[i]) begin
      if (registers[i].access == WRITE_ONLY) begin
        expect_access(1'b0, registers[i].addr, 32'd0, 32'd0, 1'b0, ANSWER_EDGE, "write-only read");
      end else begin
        expect_access(1'b0, registers[i].addr, 32'd0, expected_value(registers[i].addr), 1'b0, ANSWER_EDGE,
                      "read back");
      end
    end
  endtask

  // CTRL and TRACK_RESET, and IRQ_ENABLE seen on irq_level one edge later
  task automatic control_steps();
    logic [31:0] rdata;
    logic        error;
    int          answer;
    logic [31:0] value;

    value = CTRL_DET_EN | CTRL_TRACK_RESET;
    core_access(1'b1, ADDR_CTRL, value, rdata, error, answer);
    if (answer != ANSWER_EDGE || error !== 1'b0) begin
      fail($sformatf("CTRL write answered at edge %0d error %b", answer, error));
    end
    for (int s = 0; s <= last_step; s++) begin
      logic [31:0] want;
      want = (s < WRITE_EDGE) ? model[ADDR_CTRL] : (value & 32'h7);
      if (seen[s].word !== want || seen[s].track_reset !== (s == WRITE_EDGE)) begin
        fail($sformatf("CTRL write: outputs %h track_reset %b after edge %0d", seen[s].word, seen[s].track_reset,
                       s));
      end
    end
    model[ADDR_CTRL] = value & 32'h7;
    expect_access(1'b0, ADDR_CTRL, 32'd0, model[ADDR_CTRL], 1'b0, ANSWER_EDGE, "CTRL read");

    // REPORT pending, then enabled
    push_report(random_report());
    core_access(1'b1, ADDR_IRQ_ENABLE, IRQ_REPORT, rdata, error, answer);
    for (int s = 0; s <= last_step; s++) begin
      if (seen[s].irq_level !== (s > WRITE_EDGE)) begin
        fail($sformatf("IRQ_ENABLE write answered at edge %0d: irq_level %b after edge %0d", answer,
                       seen[s].irq_level, s));
      end
    end
    model[ADDR_IRQ_ENABLE] = IRQ_REPORT;
    expect_access(1'b0, ADDR_IRQ_ENABLE, 32'd0, IRQ_REPORT, 1'b0, ANSWER_EDGE, "IRQ_ENABLE read");
  endtask

  // Refused accesses answer at the answer edge with an error, read 0 and
  // change nothing
  task automatic error_steps();
    logic [11:0] unmapped [6] = '{12'h024, 12'h03C, 12'h050, 12'h0B0, 12'h0D0, 12'h3FC};

    foreach (registers[i]) begin
      if (registers[i].access == READ_ONLY) begin
        expect_access(1'b1, registers[i].addr, $urandom(), 32'd0, 1'b1, ANSWER_EDGE, "read-only write");
        expect_no_template_port("read-only write");
      end
    end
    foreach (unmapped[i]) begin
      expect_access(1'b0, unmapped[i], 32'd0, 32'd0, 1'b1, ANSWER_EDGE, "unmapped read");
      expect_access(1'b1, unmapped[i], $urandom(), 32'd0, 1'b1, ANSWER_EDGE, "unmapped write");
      expect_no_template_port("unmapped access");
    end

    // Template with the bank on
    expect_access(1'b1, ADDR_CTRL, model[ADDR_CTRL] | CTRL_BANK_EN, 32'd0, 1'b0, ANSWER_EDGE, "bank on");
    model[ADDR_CTRL] = model[ADDR_CTRL] | CTRL_BANK_EN;
    for (int k = 0; k < 4; k++) begin
      logic [11:0] addr;
      addr = ADDR_TEMPLATE + 12'(4 * ($urandom() % 256));
      expect_access(1'b1, addr, $urandom(), 32'd0, 1'b1, ANSWER_EDGE, "template write with the bank on");
      expect_no_template_port("template write with the bank on");
      expect_access(1'b0, addr, 32'd0, 32'd0, 1'b1, ANSWER_EDGE, "template read with the bank on");
      expect_no_template_port("template read with the bank on");
    end
    expect_access(1'b1, ADDR_CTRL, model[ADDR_CTRL] & ~CTRL_BANK_EN, 32'd0, 1'b0, ANSWER_EDGE, "bank off");
    model[ADDR_CTRL] = model[ADDR_CTRL] & ~CTRL_BANK_EN;

    foreach (registers[i]) begin
      if (registers[i].access == READ_WRITE) begin
        expect_access(1'b0, registers[i].addr, 32'd0, model[registers[i].addr], 1'b0, ANSWER_EDGE,
                      "after refused accesses");
      end
    end
  endtask

  // Template accesses keep the timing of release 1.6
  task automatic template_steps();
    for (int k = 0; k < 256; k++) begin
      template_model[k] = $urandom();
    end
    for (int k = 0; k < 256; k++) begin
      expect_access(1'b1, ADDR_TEMPLATE + 12'(4 * k), template_model[k], 32'd0, 1'b0, TEMPLATE_WRITE_EDGE,
                    "template write");
      expect_template_port(1'b1, 8'(k), template_model[k], $sformatf("template write %0d", k));
    end
    for (int k = 0; k < 256; k++) begin
      expect_access(1'b0, ADDR_TEMPLATE + 12'(4 * k), 32'd0, template_model[k], 1'b0, TEMPLATE_READ_EDGE,
                    "template read");
      expect_template_port(1'b0, 8'(k), 32'd0, $sformatf("template read %0d", k));
    end
  endtask

  // A read gathers its data in the gather step: STATUS gives the inputs of
  // that cycle, and REPORT0 to REPORT2 give the head as it stands then
  task automatic read_steps();
    logic [31:0] rdata;
    logic        error;
    int          answer;

    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] want;
      for (int v = 0; v < 3; v++) begin
        status_values[v] = 6'($urandom());
      end
      status_values[1] = status_values[1] ^ (status_values[1] == status_values[0] ? 6'h3F : 6'h00);
      status_values[2] = ~status_values[1];
      scenario = STATUS_CHANGES;
      core_access(1'b0, ADDR_STATUS, 32'd0, rdata, error, answer);
      set_status(status_values[1]);
      want = expected_value(ADDR_STATUS);
      if (answer != ANSWER_EDGE || error !== 1'b0 || rdata !== want) begin
        fail($sformatf("STATUS read answered at edge %0d gave %h, expected %h (inputs %h, %h, %h by step)",
                       answer, rdata, want, status_values[0], status_values[1], status_values[2]));
      end
    end
    set_status(6'd0);

    // Report head through the FIFO, and the pop strobe in the cycle after
    // the gather step
    while (report_model.size() != 0) begin
      expect_access(1'b1, ADDR_REPORT_POP, $urandom(), 32'd0, 1'b0, ANSWER_EDGE, "empty the FIFO");
      void'(report_model.pop_front());
    end
    repeat (5) begin
      push_report(random_report());
    end
    repeat (5) begin
      for (int w = 0; w < 3; w++) begin
        expect_access(1'b0, 12'h0C0 + 12'(4 * w), 32'd0, expected_value(12'h0C0 + 12'(4 * w)), 1'b0,
                      ANSWER_EDGE, "report head");
      end
      expect_access(1'b0, ADDR_STATUS, 32'd0, expected_value(ADDR_STATUS), 1'b0, ANSWER_EDGE, "report count");
      expect_access(1'b1, ADDR_REPORT_POP, $urandom(), 32'd0, 1'b0, ANSWER_EDGE, "report pop");
      for (int s = 0; s <= last_step; s++) begin
        if (seen[s].pop !== (s == WRITE_EDGE)) begin
          fail($sformatf("REPORT_POP: rep_pop %b after edge %0d", seen[s].pop, s));
        end
      end
      void'(report_model.pop_front());
    end

    // A push in the decode step is seen by the read, and one in the gather
    // step is not
    for (int w = 0; w < 3; w++) begin
      for (int late = 0; late < 2; late++) begin
        logic [95:0] report;
        logic [11:0] addr;
        report   = random_report();
        rep_data = report;
        addr     = 12'h0C0 + 12'(4 * w);
        scenario = late ? PUSH_IN_GATHER : PUSH_IN_DECODE;
        core_access(1'b0, addr, 32'd0, rdata, error, answer);
        if (answer != ANSWER_EDGE || error !== 1'b0 || rdata !== (late ? 32'd0 : report[32*w +: 32])) begin
          fail($sformatf("REPORT%0d read with a push at the %s step gave %h at edge %0d, expected %h", w,
                         choose(late, "gather", "decode"), rdata, answer, late ? 32'd0 : report[32*w +: 32]));
        end
        report_model.push_back(report);
        expect_access(1'b1, ADDR_REPORT_POP, $urandom(), 32'd0, 1'b0, ANSWER_EDGE, "report pop");
        void'(report_model.pop_front());
      end
    end
  endtask

  // A write acts at the edge that ends the gather step: PERF_SNAP takes the
  // counts before that cycle's increments, and a W1C clear loses to an
  // event in that cycle
  task automatic write_steps();
    logic [31:0] snap;
    logic [31:0] rdata;
    logic        error;
    int          answer;

    bank_busy = 1'b0;
    expect_access(1'b1, ADDR_PERF_SNAP, $urandom(), 32'd0, 1'b0, ANSWER_EDGE, "snapshot");
    core_access(1'b0, 12'h01C, 32'd0, snap, error, answer);
    scenario = BUSY_IN_DECODE;
    expect_access(1'b1, ADDR_PERF_SNAP, $urandom(), 32'd0, 1'b0, ANSWER_EDGE, "snapshot, busy at decode");
    expect_access(1'b0, 12'h01C, 32'd0, snap + 32'd1, 1'b0, ANSWER_EDGE, "busy at decode counted");
    scenario = BUSY_IN_GATHER;
    expect_access(1'b1, ADDR_PERF_SNAP, $urandom(), 32'd0, 1'b0, ANSWER_EDGE, "snapshot, busy at gather");
    expect_access(1'b0, 12'h01C, 32'd0, snap + 32'd1, 1'b0, ANSWER_EDGE, "busy at gather not counted");
    expect_access(1'b1, ADDR_PERF_SNAP, $urandom(), 32'd0, 1'b0, ANSWER_EDGE, "snapshot");
    expect_access(1'b0, 12'h01C, 32'd0, snap + 32'd2, 1'b0, ANSWER_EDGE, "busy at gather counted later");

    // OVERRUN cleared in the cycle after its event, and in the cycle of it
    scenario = OVERRUN_IN_DECODE;
    expect_access(1'b1, ADDR_IRQ_STATUS, IRQ_OVERRUN, 32'd0, 1'b0, ANSWER_EDGE, "clear after the event");
    expect_access(1'b0, ADDR_IRQ_STATUS, 32'd0, expected_value(ADDR_IRQ_STATUS), 1'b0, ANSWER_EDGE,
                  "overrun cleared");
    scenario = OVERRUN_IN_GATHER;
    expect_access(1'b1, ADDR_IRQ_STATUS, IRQ_OVERRUN, 32'd0, 1'b0, ANSWER_EDGE, "clear with the event");
    model[ADDR_IRQ_STATUS] = model[ADDR_IRQ_STATUS] | IRQ_OVERRUN;
    expect_access(1'b0, ADDR_IRQ_STATUS, 32'd0, expected_value(ADDR_IRQ_STATUS), 1'b0, ANSWER_EDGE,
                  "overrun kept");
    expect_access(1'b1, ADDR_IRQ_STATUS, IRQ_OVERRUN, 32'd0, 1'b0, ANSWER_EDGE, "clear");
    model[ADDR_IRQ_STATUS] = model[ADDR_IRQ_STATUS] & ~IRQ_OVERRUN;
    expect_access(1'b0, ADDR_IRQ_STATUS, 32'd0, expected_value(ADDR_IRQ_STATUS), 1'b0, ANSWER_EDGE,
                  "overrun cleared");
  endtask

  // ==========================================================================
  // Core reset in the middle of an access
  // ==========================================================================

  // core_rst_n falls in step k of an access, 3 ns after edge k, for k from
  // the request's fall to the step after its answer. An access is answered
  // only when the reset falls after its answer edge, and a write takes
  // effect only when it falls after the write's edge. With the request
  // still asserted after the reset nothing happens, and the next access is
  // served normally.
  localparam int KINDS              = 4;
  localparam int KIND_WRITE         = 0;
  localparam int KIND_TEMPLATE      = 1;
  localparam int KIND_READ          = 2;
  localparam int KIND_TEMPLATE_READ = 3;

  localparam logic [11:0] RESET_ADDR  = 12'h044;
  localparam logic [31:0] RESET_VALUE = 32'h0000_0400;
  localparam int          RESET_WORD  = 17;

  int cut_trials    = 0;
  int answered_cuts = 0;
  int step_cuts [3] = '{0, 0, 0};

  task automatic reset_steps();
    string kind_name [KINDS];
    int    answer_edge [KINDS];
    int    write_edge [KINDS];
    kind_name   = '{"register write", "template write", "register read", "template read"};
    answer_edge = '{ANSWER_EDGE, TEMPLATE_WRITE_EDGE, ANSWER_EDGE, TEMPLATE_READ_EDGE};
    write_edge  = '{WRITE_EDGE, TEMPLATE_WRITE_EDGE, 0, 0};

    for (int kind = 0; kind < KINDS; kind++) begin
      bit          register;
      bit          write;
      logic [11:0] addr;
      register = kind == KIND_WRITE || kind == KIND_READ;
      write    = kind == KIND_WRITE || kind == KIND_TEMPLATE;
      addr     = register ? RESET_ADDR : ADDR_TEMPLATE + 12'(4 * RESET_WORD);

      for (int k = 0; k <= answer_edge[kind] + 1; k++) begin
        string       trial;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] rdata;
        logic [31:0] want;
        logic        error;
        int          answer;
        bit          answered;
        bit          written;

        trial     = $sformatf("%s, core reset in step %0d", kind_name[kind], k);
        answered  = k >= answer_edge[kind];
        written   = write && k >= write_edge[kind];
        old_value = register ? {16'd0, 16'($urandom()) | 16'h8400} : $urandom();
        new_value = register ? {16'd0, ~old_value[15:0]} : ~old_value;
        expect_access(1'b1, addr, old_value, 32'd0, 1'b0, register ? ANSWER_EDGE : TEMPLATE_WRITE_EDGE,
                      {trial, ", set-up"});

        reset_step = k;
        scenario   = RESET_AT_STEP;
        core_access(write, addr, new_value, rdata, error, answer);
        if (core_rst_n !== 1'b1) begin
          repeat (RESET_CYCLES) @(posedge core_clk);
          #1;
          core_rst_n = 1'b1;
        end
        cut_trials++;
        answered_cuts += int'(answer >= 0);
        if (k >= DECODE_STEP && k <= ANSWER_STEP) begin
          step_cuts[k - DECODE_STEP]++;
        end

        want = write ? 32'd0 : old_value;
        if (answered && (answer != answer_edge[kind] || error !== 1'b0 || rdata !== want)) begin
          fail($sformatf("%s: answered at edge %0d with %h error %b, expected edge %0d with %h", trial, answer,
                         rdata, error, answer_edge[kind], want));
        end
        if (!answered && answer >= 0) begin
          fail($sformatf("%s: answered at edge %0d with %h error %b", trial, answer, rdata, error));
        end

        // A register write reaches the outputs only from its edge, and only
        // when the reset came later
        if (kind == KIND_WRITE) begin
          if (written && seen[WRITE_EDGE].word !== new_value) begin
            fail($sformatf("%s: outputs %h after the write edge", trial, seen[WRITE_EDGE].word));
          end
          for (int s = 0; s <= last_step; s++) begin
            if (seen[s].word === new_value && !(written && s >= WRITE_EDGE && !seen[s].in_reset)) begin
              fail($sformatf("%s: new value on the outputs after edge %0d", trial, s));
            end
          end
        end

        // Next accesses served normally: the register is at its reset
        // value, and the template word is new only when written
        model_reset();
        report_model.delete();
        if (register) begin
          expect_access(1'b0, addr, 32'd0, RESET_VALUE, 1'b0, ANSWER_EDGE, {trial, ", register after"});
          expect_access(1'b1, addr, new_value, 32'd0, 1'b0, ANSWER_EDGE, {trial, ", write after"});
          expect_access(1'b0, addr, 32'd0, new_value, 1'b0, ANSWER_EDGE, {trial, ", read after"});
          model[addr] = new_value;
        end else begin
          want = written ? new_value : old_value;
          expect_access(1'b0, addr, 32'd0, want, 1'b0, TEMPLATE_READ_EDGE, {trial, ", template after"});
          expect_access(1'b1, addr, new_value, 32'd0, 1'b0, TEMPLATE_WRITE_EDGE, {trial, ", write after"});
          expect_access(1'b0, addr, 32'd0, new_value, 1'b0, TEMPLATE_READ_EDGE, {trial, ", read after"});
          template_model[RESET_WORD] = new_value;
        end
        expect_access(1'b0, ADDR_ID, 32'd0, ID_VALUE, 1'b0, ANSWER_EDGE, {trial, ", ID after"});
      end
    end

    $display("core reset sweep: %0d trials, %0d answered, %0d, %0d and %0d cut in the decode, gather and answer steps",
             cut_trials, answered_cuts, step_cuts[0], step_cuts[1], step_cuts[2]);
    if (answered_cuts == 0 || answered_cuts == cut_trials || step_cuts[0] != KINDS || step_cuts[1] != KINDS
        || step_cuts[2] != KINDS) begin
      fail("core reset sweep missed a case");
    end
  endtask

  // ==========================================================================
  // APB transfer cycles
  // ==========================================================================

  // Cycles from the setup phase to the cycle with pready, both included,
  // after idle (setup two or more cycles after the last completion) and
  // back to back (setup in the next cycle). Every transfer must lie in the
  // range of its row in the Ports and Registers document (section 3.1), at
  // each core period, and both ends of each row's ranges must be seen over
  // the two periods.
  localparam int TRANSFERS        = 4;
  localparam int T_REG_READ       = 0;
  localparam int T_REG_WRITE      = 1;
  localparam int T_TEMPLATE_READ  = 2;
  localparam int T_TEMPLATE_WRITE = 3;
  localparam int PAIRS            = 120;
  localparam int APB_LIMIT        = 40;

  localparam int ROWS                    = 2;
  localparam int ROW [TRANSFERS]         = '{0, 0, 1, 0};
  localparam int IDLE_FEWEST [ROWS]      = '{7, 8};
  localparam int IDLE_MOST   [ROWS]      = '{8, 9};
  localparam int BACK_FEWEST [ROWS]      = '{9, 10};
  localparam int BACK_MOST   [ROWS]      = '{10, 11};
  localparam int REFUSED_CYCLES          = 2;

  // Transfers by kind, after idle (0) or back to back (1), and cycles, at
  // the period under way and over both
  int period_count [TRANSFERS][2][APB_LIMIT + 1];
  int total_count  [TRANSFERS][2][APB_LIMIT + 1];

  // Called 2 ns after the pclk edge that starts the setup phase, and
  // returns 2 ns after the edge that ends the cycle with pready
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output logic error, output int cycles);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = write ? data : $urandom();
    cycles  = 1;
    rdata   = 'x;
    error   = 1'bx;
    forever begin
      @(posedge pclk);
      #2;
      cycles++;
      if (pready === 1'b1) begin
        break;
      end
      penable = 1'b1;
      if (cycles == APB_LIMIT) begin
        fail($sformatf("no pready for %h in %0d cycles", addr, cycles));
        break;
      end
    end
    rdata = prdata;
    error = pslverr;
    @(posedge pclk);
    #2;
  endtask

  task automatic apb_idle(input int cycles);
    psel    = 1'b0;
    penable = 1'b0;
    paddr   = 12'($urandom());
    pwdata  = $urandom();
    pwrite  = 1'($urandom());
    repeat (cycles) @(posedge pclk);
    #2;
  endtask

  task automatic measured(input int transfer, input bit back, input int cycles, input logic error,
                          input logic [31:0] rdata, input logic [31:0] want, input string label);
    if (error !== 1'b0 || rdata !== want) begin
      fail($sformatf("%s: gave %h error %b, expected %h", label, rdata, error, want));
    end
    period_count[transfer][back][cycles]++;
    total_count[transfer][back][cycles]++;
  endtask

  task automatic transfer_cycles(input real period);
    string name [TRANSFERS];
    name = '{"register read", "register write", "template read", "template write"};

    core_period = period;
    core_reset();
    model_reset();
    report_model.delete();
    foreach (period_count[t, back, cycles]) begin
      period_count[t][back][cycles] = 0;
    end
    @(posedge pclk);
    #2;
    apb_idle(12);

    for (int pair = 0; pair < PAIRS; pair++) begin
      int          transfer;
      logic [11:0] addr;
      logic [31:0] value;
      logic [31:0] rdata;
      logic        error;
      int          cycles;
      transfer = pair % TRANSFERS;
      for (int back = 0; back < 2; back++) begin
        string label;
        label = $sformatf("%s %s at %0.4f ns", name[transfer], choose(back, "back to back", "after idle"), period);
        case (transfer)
          T_REG_READ: begin
            addr = REGISTER_ADDR[$urandom() % REGISTERS];
            apb_transfer(1'b0, addr, 32'd0, rdata, error, cycles);
            measured(transfer, back, cycles, error, rdata, model[addr], label);
          end
          T_REG_WRITE: begin
            int r;
            r     = $urandom() % REGISTERS;
            addr  = REGISTER_ADDR[r];
            value = $urandom() & REGISTER_MASK[r];
            apb_transfer(1'b1, addr, value, rdata, error, cycles);
            model[addr] = value;
            measured(transfer, back, cycles, error, rdata, 32'd0, label);
          end
          T_TEMPLATE_READ: begin
            int k;
            k    = $urandom() % 256;
            addr = ADDR_TEMPLATE + 12'(4 * k);
            apb_transfer(1'b0, addr, 32'd0, rdata, error, cycles);
            measured(transfer, back, cycles, error, rdata, template_model[k], label);
          end
          default: begin
            int k;
            k     = $urandom() % 256;
            addr  = ADDR_TEMPLATE + 12'(4 * k);
            value = $urandom();
            apb_transfer(1'b1, addr, value, rdata, error, cycles);
            template_model[k] = value;
            measured(transfer, back, cycles, error, rdata, 32'd0, label);
          end
        endcase
      end
      apb_idle(2 + $urandom() % 5);
    end

    // Report head and configuration read back through the slave
    for (int i = 0; i < 3; i++) begin
      push_report(random_report());
    end
    @(posedge pclk);
    #2;
    for (int w = 0; w < 3; w++) begin
      logic [31:0] rdata;
      logic        error;
      int          cycles;
      apb_transfer(1'b0, 12'h0C0 + 12'(4 * w), 32'd0, rdata, error, cycles);
      if (error !== 1'b0 || rdata !== expected_value(12'h0C0 + 12'(4 * w))) begin
        fail($sformatf("REPORT%0d through the slave gave %h error %b", w, rdata, error));
      end
    end
    apb_idle(2);

    // Refused while the core is in reset
    fork
      core_reset();
      begin
        logic [31:0] rdata;
        logic        error;
        int          cycles;
        @(negedge core_rst_n);
        repeat (2) @(posedge pclk);
        #2;
        apb_transfer(1'b0, ADDR_ID, 32'd0, rdata, error, cycles);
        if (error !== 1'b1 || rdata !== 32'd0 || cycles != REFUSED_CYCLES) begin
          fail($sformatf("transfer in core reset at %0.4f ns took %0d cycles with %h error %b", period, cycles,
                         rdata, error));
        end
        apb_idle(0);
      end
    join
    repeat (6) @(posedge pclk);

    // Counts of each kind against the ranges
    for (int t = 0; t < TRANSFERS; t++) begin
      for (int back = 0; back < 2; back++) begin
        string counts;
        counts = "";
        for (int cycles = 0; cycles <= APB_LIMIT; cycles++) begin
          int fewest;
          int most;
          fewest = back ? BACK_FEWEST[ROW[t]] : IDLE_FEWEST[ROW[t]];
          most   = back ? BACK_MOST[ROW[t]] : IDLE_MOST[ROW[t]];
          if (period_count[t][back][cycles] != 0) begin
            counts = {counts, $sformatf(" %0d x %0d", period_count[t][back][cycles], cycles)};
            if (cycles < fewest || cycles > most) begin
              fail($sformatf("%s %s at %0.4f ns took %0d cycles", name[t], choose(back, "back to back", "after idle"),
                             period, cycles));
            end
          end
        end
        $display("transfer cycles at %0.4f ns, %s %s:%s", period, name[t], choose(back, "back to back", "after idle"),
                 counts);
      end
    end
  endtask

  task automatic check_transfer_ends();
    for (int row = 0; row < ROWS; row++) begin
      int ends [4];
      ends = '{0, 0, 0, 0};
      for (int t = 0; t < TRANSFERS; t++) begin
        if (ROW[t] == row) begin
          ends[0] += total_count[t][0][IDLE_FEWEST[row]];
          ends[1] += total_count[t][0][IDLE_MOST[row]];
          ends[2] += total_count[t][1][BACK_FEWEST[row]];
          ends[3] += total_count[t][1][BACK_MOST[row]];
        end
      end
      if (ends[0] == 0 || ends[1] == 0 || ends[2] == 0 || ends[3] == 0) begin
        fail($sformatf("row %0d of the transfer table: an end of its ranges never seen (%0d, %0d, %0d, %0d)", row,
                       ends[0], ends[1], ends[2], ends[3]));
      end
    end
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    model_reset();

    register_steps();
    control_steps();
    error_steps();
    template_steps();
    read_steps();
    write_steps();
    reset_steps();

    // The slave takes over the request
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    direct  = 1'b0;
    foreach (total_count[t, back, cycles]) begin
      total_count[t][back][cycles] = 0;
    end
    transfer_cycles(FAST_PERIOD);
    transfer_cycles(SLOW_PERIOD);
    check_transfer_ends();

    finish_run();
  end

endmodule
