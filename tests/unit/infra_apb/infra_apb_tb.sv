// ============================================================================
// infra_apb_tb.sv : APB slave, registers and report FIFO
// ============================================================================

`timescale 1ns/1ps

module infra_apb_tb;

`define UNIT_WATCHDOG 20ms
`include "unit_harness.svh"

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real PCLK_PERIOD = 20.0;
  localparam real CORE_PERIOD = 11.6257;
  localparam real CORE_RESET  = 80.0;
  localparam real APB_RESET   = 80.0;

  logic pclk           = 1'b0;
  logic core_clk       = 1'b0;
  logic presetn_pin    = 1'b0;
  logic core_rst_pin_n = 1'b0;

  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  logic presetn;
  logic core_rst_n;

  upt_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn_pin),
    .test_mode (1'b0),
    .rst_n_out (presetn)
  );

  upt_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pin_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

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

  logic         req_n;
  logic [11:0]  req_addr;
  logic [31:0]  req_wdata;
  logic         req_write;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic         ack_error;
  logic         core_in_reset;
  logic         irq_level;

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
    .req_n         (req_n),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_write     (req_write),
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
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_enable (1'b0),
    .push      (rep_push),
    .push_data (rep_data),
    .pop       (rep_pop),
    .head      (rep_head),
    .count     (rep_count),
    .overflow  (rep_overflow)
  );

  logic [95:0] report_model [$];

  // ==========================================================================
  // Template macro
  // ==========================================================================

  // Port 1 stays idle. The kit's model has no reset, as the macro has none.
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

  int template_writes = 0;

  always @(posedge core_clk) begin
    if (tmpl_en0 === 1'b1 && tmpl_we0 === 1'b1) begin
      if (tmpl_wmask0 !== 4'b1111) begin
        fail($sformatf("template write mask %b", tmpl_wmask0));
      end
      template_writes++;
    end
  end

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

  register_t registers [$];
  logic [31:0] model [logic [11:0]];

  task automatic add(input logic [11:0] addr, input access_t access,
                     input logic [31:0] mask, input logic [31:0] reset);
    register_t entry;
    entry.addr   = addr;
    entry.access = access;
    entry.mask   = mask;
    entry.reset  = reset;
    registers.push_back(entry);
  endtask

  initial begin
    add(12'h000, READ_ONLY,  32'hFFFF_FFFF, 32'h5550_5431);
    add(12'h004, READ_ONLY,  32'hFFFF_FFFF, 32'h0008_FF64);
    add(12'h008, READ_WRITE, 32'h0000_0007, 32'h0000_0004);
    add(12'h00C, READ_ONLY,  32'h0000_1F3F, 32'h0000_0000);
    add(12'h010, CLEAR_ONE,  32'h0000_001F, 32'h0000_0000);
    add(12'h014, READ_WRITE, 32'h0000_001F, 32'h0000_0000);
    add(12'h018, WRITE_ONLY, 32'h0000_0000, 32'h0000_0000);
    add(12'h01C, READ_ONLY,  32'hFFFF_FFFF, 32'h0000_0000);
    add(12'h020, READ_ONLY,  32'hFFFF_FFFF, 32'h0000_0000);
    add(12'h040, READ_WRITE, 32'hFFFF_0F3F, 32'h2000_0916);
    add(12'h044, READ_WRITE, 32'h0000_FFFF, 32'h0000_0400);
    add(12'h048, READ_WRITE, 32'hFFFF_00FF, 32'h02BC_00F0);
    add(12'h04C, READ_WRITE, 32'h0000_00FF, 32'h0000_009A);
    add(12'h080, READ_WRITE, 32'hFFFF_FFFF, 32'h0000_0000);
    add(12'h084, READ_WRITE, 32'hFFFF_FFFF, 32'h0000_0A00);
    add(12'h088, READ_WRITE, 32'hFFFF_FFFF, 32'h0000_1400);
    add(12'h08C, READ_WRITE, 32'hFFFF_FFFF, 32'h0C80_0000);
    add(12'h090, READ_WRITE, 32'hFFFF_FFFF, 32'h0C80_0A00);
    add(12'h094, READ_WRITE, 32'hFFFF_FFFF, 32'h0C80_1400);
    add(12'h098, READ_WRITE, 32'h0000_FFFF, 32'h0000_1C95);
    add(12'h09C, READ_WRITE, 32'hFFFF_FFFF, 32'h0640_0A00);
    add(12'h0A0, READ_WRITE, 32'hFFFF_FFFF, 32'h0010_0140);
    add(12'h0A4, READ_WRITE, 32'h0000_000F, 32'h0000_0008);
    add(12'h0A8, READ_WRITE, 32'hFFFF_FFFF, 32'h0000_8000);
    add(12'h0AC, READ_WRITE, 32'hFFFF_FFFF, 32'h0C80_6080);
    add(12'h0C0, READ_ONLY,  32'hFFFF_FFFF, 32'h0000_0000);
    add(12'h0C4, READ_ONLY,  32'hFFFF_FFFF, 32'h0000_0000);
    add(12'h0C8, READ_ONLY,  32'hFFFF_FFFF, 32'h0000_0000);
    add(12'h0CC, WRITE_ONLY, 32'h0000_0000, 32'h0000_0000);
  end

  task automatic model_reset();
    foreach (registers[i]) begin
      model[registers[i].addr] = registers[i].reset;
    end
  endtask

  function automatic bit is_mapped(input logic [11:0] addr);
    foreach (registers[i]) begin
      if (registers[i].addr == {addr[11:2], 2'b00}) begin
        return 1'b1;
      end
    end
    return addr[11:10] == 2'b01;
  endfunction

  // Values of the registers that follow the design's inputs
  function automatic logic [31:0] live_value(input logic [11:0] addr);
    logic [95:0] head;
    head = (report_model.size() == 0) ? 96'd0 : report_model[0];
    case (addr)
      12'h00C: return {19'd0, 5'(report_model.size()), 2'd0, tracking, solver_busy,
                       capturing, armed, primed, stream_live};
      12'h010: return {28'd0, model[12'h010][3:1], report_model.size() != 0};
      12'h0C0: return head[31:0];
      12'h0C4: return head[63:32];
      12'h0C8: return head[95:64];
      default: return model[addr];
    endcase
  endfunction

  // Configuration outputs against the model
  task automatic check_outputs(input string label);
    logic [191:0] positions;
    for (int m = 0; m < 6; m++) begin
      positions[32*m +: 32] = model[12'h080 + 4 * m];
    end
    if ({track_enable, det_enable, bank_enable} !== model[12'h008][2:0]
        || {cfg_thresh, 4'd0, cfg_nf_shift, 2'd0, cfg_mag_shift} !== model[12'h040]
        || cfg_prime !== model[12'h044][15:0]
        || {cfg_holdoff, 8'd0, cfg_stop} !== model[12'h048]
        || cfg_fraction !== model[12'h04C][7:0]
        || cfg_mic_pos !== positions
        || cfg_sound !== model[12'h098][15:0]
        || {cfg_start_y, cfg_start_x} !== model[12'h09C]
        || {cfg_zmin, cfg_start_z} !== model[12'h0A0]
        || cfg_max_iter !== model[12'h0A4][3:0]
        || cfg_det_floor !== model[12'h0A8]
        || {cfg_lost, cfg_beta, cfg_alpha} !== model[12'h0AC]) begin
      fail($sformatf("%s: configuration outputs differ from the register model", label));
    end
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit abort_transfer = 1'b0;

  // Inputs change 2 ns after pclk, and pready is looked at then, so each
  // sample is the value the slave gave for the cycle under way.
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error, output bit done);
    int cycles;
    done  = 1'b0;
    rdata = 'x;
    error = 1'bx;
    @(posedge pclk);
    #2;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    @(posedge pclk);
    #2;
    penable = 1'b1;
    cycles  = 0;
    while (pready !== 1'b1 && !abort_transfer) begin
      @(posedge pclk);
      #2;
      cycles++;
      if (cycles > 200) begin
        fail($sformatf("transfer at %h never completed", addr));
        break;
      end
    end
    if (pready === 1'b1 && !abort_transfer) begin
      rdata = prdata;
      error = pslverr;
      done  = 1'b1;
      @(posedge pclk);
      #2;
    end
    psel    = 1'b0;
    penable = 1'b0;
    paddr   = $urandom();
    pwdata  = $urandom();
    pwrite  = $urandom();
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want,
                             input logic want_error, input string label);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    apb(1'b0, addr, 32'd0, rdata, error, done);
    if (error !== want_error || (!want_error && rdata !== want) || (want_error && rdata !== 32'd0)) begin
      fail($sformatf("%s: read %h gave %h error %b, expected %h error %b", label, addr, rdata, error,
                     want, want_error));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data,
                              input logic want_error, input string label);
    logic [31:0] rdata;
    logic        error;
    bit          done;
    apb(1'b1, addr, data, rdata, error, done);
    if (error !== want_error) begin
      fail($sformatf("%s: write %h gave error %b, expected %b", label, addr, error, want_error));
    end
  endtask

  // Every register read back against the model
  task automatic read_all(input string label);
    foreach (registers[i]) begin
      logic [11:0] addr;
      addr = registers[i].addr;
      if (registers[i].access == WRITE_ONLY) begin
        expect_read(addr, 32'd0, 1'b0, label);
      end else begin
        expect_read(addr, live_value(addr), 1'b0, label);
      end
    end
    check_outputs(label);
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
    if (report_model.size() < 16) begin
      report_model.push_back(data);
    end
  endtask

  task automatic wait_core_ready();
    repeat (12) @(posedge pclk);
  endtask

  // ==========================================================================
  // Known outputs
  // ==========================================================================

  always @(posedge pclk) begin
    if (presetn === 1'b1 && $isunknown({prdata, pready, pslverr, irq})) begin
      fail("unknown APB output after reset");
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && $isunknown({ack, core_in_reset, irq_level, tmpl_en0, rep_pop,
                                            bank_enable, det_enable, track_enable, track_reset})) begin
      fail("unknown core control output after reset");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int unsigned seed;
    logic [31:0] rdata;
    logic        error;
    bit          done;
    logic [31:0] value;
    logic [11:0] addr;
    int          busy_cycles;
    int          blocks;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    #1;
    model_reset();
    #(200.0);
    presetn_pin = 1'b1;
    #(real'($urandom() % 50));
    core_rst_pin_n = 1'b1;
    wait_core_ready();

    // Reset values
    read_all("reset values");

    // Write and read back every writable register
    foreach (registers[i]) begin
      if (registers[i].access == READ_WRITE) begin
        value = $urandom();
        if (registers[i].addr == 12'h008) begin
          value[0] = 1'b0;
        end
        expect_write(registers[i].addr, value, 1'b0, "write");
        model[registers[i].addr] = value & registers[i].mask;
      end
    end
    read_all("written values");

    // Byte offsets in the address are ignored
    value = $urandom();
    expect_write(12'h047, value, 1'b0, "byte offset");
    model[12'h044] = value & 32'h0000_FFFF;
    expect_read(12'h045, model[12'h044], 1'b0, "byte offset");

    // Unmapped addresses and writes to read-only registers
    for (int i = 0; i < 60; i++) begin
      do begin
        addr = (i < 8) ? 12'h800 + 12'($urandom() % 2048) : 12'($urandom());
      end while (is_mapped(addr));
      expect_read(addr, 32'd0, 1'b1, "unmapped read");
      expect_write(addr, $urandom(), 1'b1, "unmapped write");
    end
    foreach (registers[i]) begin
      if (registers[i].access == READ_ONLY) begin
        expect_write(registers[i].addr, $urandom(), 1'b1, "read-only write");
      end
    end
    read_all("after refused accesses");

    // Template port while the bank is off
    for (int k = 0; k < 256; k++) begin
      value = $urandom();
      expect_write(12'h400 + 12'(4 * k), value, 1'b0, "template write");
      model[12'h400 + 12'(4 * k)] = value;
    end
    for (int k = 0; k < 256; k++) begin
      expect_read(12'h400 + 12'(4 * k), model[12'h400 + 12'(4 * k)], 1'b0, "template read");
    end

    // Template port while the bank is on
    model[12'h008][0] = 1'b1;
    expect_write(12'h008, model[12'h008], 1'b0, "bank on");
    begin
      int writes_before;
      writes_before = template_writes;
      for (int k = 0; k < 16; k++) begin
        addr = 12'h400 + 12'(4 * ($urandom() % 256));
        expect_write(addr, $urandom(), 1'b1, "template write with bank on");
        expect_read(addr, 32'd0, 1'b1, "template read with bank on");
      end
      if (template_writes != writes_before) begin
        fail("template written while the bank is on");
      end
    end
    model[12'h008][0] = 1'b0;
    expect_write(12'h008, model[12'h008], 1'b0, "bank off");

    // Track reset reads 0 and gives one pulse
    fork
      expect_write(12'h008, model[12'h008] | 32'h8, 1'b0, "track reset");
      begin
        int pulses;
        pulses = 0;
        repeat (40) begin
          @(posedge core_clk);
          pulses += (track_reset === 1'b1);
        end
        if (pulses != 1) begin
          fail($sformatf("track reset gave %0d pulses", pulses));
        end
      end
    join
    expect_read(12'h008, model[12'h008], 1'b0, "track reset");

    // Status inputs
    repeat (4) begin
      {stream_live, primed, armed, capturing, solver_busy, tracking} = 6'($urandom());
      expect_read(12'h00C, live_value(12'h00C), 1'b0, "status");
    end

    // Report FIFO, interrupt levels and sticky bits
    model[12'h014] = 32'h1;
    expect_write(12'h014, model[12'h014], 1'b0, "irq enable");
    if (irq !== 1'b0) begin
      fail("irq high with no report");
    end
    for (int i = 0; i < 17; i++) begin
      push_report({$urandom(), $urandom(), $urandom()});
    end
    model[12'h010][1] = 1'b1;
    repeat (8) @(posedge pclk);
    if (irq !== 1'b1) begin
      fail("irq low with reports waiting");
    end
    read_all("reports waiting");
    for (int i = 0; i < 16; i++) begin
      expect_read(12'h0C0, live_value(12'h0C0), 1'b0, "report head");
      expect_read(12'h0C4, live_value(12'h0C4), 1'b0, "report head");
      expect_read(12'h0C8, live_value(12'h0C8), 1'b0, "report head");
      expect_write(12'h0CC, $urandom(), 1'b0, "report pop");
      void'(report_model.pop_front());
    end
    expect_write(12'h0CC, $urandom(), 1'b0, "pop of an empty FIFO");
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0) begin
      fail("irq high after the last report was popped");
    end
    @(posedge core_clk);
    #1;
    stream_restart = 1'b1;
    @(posedge core_clk);
    #1;
    stream_restart = 1'b0;
    overrun        = 1'b1;
    @(posedge core_clk);
    #1;
    overrun        = 1'b0;
    model[12'h010][3:2] = 2'b11;
    expect_read(12'h010, live_value(12'h010), 1'b0, "sticky events");
    model[12'h014] = 32'h8;
    expect_write(12'h014, model[12'h014], 1'b0, "irq enable restart");
    repeat (8) @(posedge pclk);
    if (irq !== 1'b1) begin
      fail("irq low with a restart pending");
    end
    expect_write(12'h010, 32'h0000_0005, 1'b0, "clear overrun");
    model[12'h010][2] = 1'b0;
    expect_read(12'h010, live_value(12'h010), 1'b0, "clear overrun");
    expect_write(12'h010, 32'h0000_000A, 1'b0, "clear the rest");
    model[12'h010][3] = 1'b0;
    model[12'h010][1] = 1'b0;
    expect_read(12'h010, live_value(12'h010), 1'b0, "clear the rest");
    repeat (8) @(posedge pclk);
    if (irq !== 1'b0) begin
      fail("irq high after the clear");
    end

    // Performance snapshot
    busy_cycles = 0;
    blocks      = 0;
    repeat (3000) begin
      @(posedge core_clk);
      #1;
      bank_busy  = ($urandom() % 10) < 9;
      block_done = ($urandom() % 270) == 0;
      busy_cycles += bank_busy;
      blocks      += block_done;
    end
    @(posedge core_clk);
    #1;
    bank_busy  = 1'b0;
    block_done = 1'b0;
    expect_write(12'h018, $urandom(), 1'b0, "snapshot");
    expect_read(12'h01C, busy_cycles, 1'b0, "busy snapshot");
    expect_read(12'h020, blocks, 1'b0, "blocks snapshot");
    model[12'h01C] = busy_cycles;
    model[12'h020] = blocks;
    fork
      begin
        repeat (500) begin
          @(posedge core_clk);
          #1;
          bank_busy  = 1'b1;
          block_done = ($urandom() % 50) == 0;
        end
        @(posedge core_clk);
        #1;
        bank_busy  = 1'b0;
        block_done = 1'b0;
      end
      begin
        expect_read(12'h01C, busy_cycles, 1'b0, "snapshot held");
        expect_read(12'h020, blocks, 1'b0, "snapshot held");
      end
    join

    // Core reset at every phase of a read and of a write
    core_reset_sweep();

    // Core reset at every phase of a template write
    template_reset_sweep();

    // presetn in the middle of a write, then an access at once
    apb_reset_sweep();

    finish_run();
  end

  // ==========================================================================
  // Core reset sweep
  // ==========================================================================

  // The reset falls at offset ns from the start of the setup phase. A
  // transfer that started before the reset may answer only with the old
  // value or pslverr; one that started after it may answer only with the
  // reset value or pslverr. A write changes the register only if it
  // completed without pslverr after the reset.
  task automatic core_reset_sweep();
    localparam logic [11:0] ADDR = 12'h044;
    localparam logic [31:0] RESET_VALUE = 32'h0000_0400;
    int refused;
    int answered;
    refused  = 0;
    answered = 0;
    for (real offset = -150.0; offset < 220.0; offset += 1.37) begin
      for (int write = 0; write < 2; write++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] rdata;
        logic [31:0] final_value;
        logic        error;
        bit          done;
        real         length;
        old_value = {16'd0, 16'($urandom() | 1)};
        new_value = {16'd0, ~old_value[15:0]};
        expect_write(ADDR, old_value, 1'b0, "sweep set-up");
        length = CORE_RESET + ((($urandom() % 4) == 0) ? real'($urandom() % 300) : 0.0);
        @(posedge pclk);
        fork
          begin
            #(2.0 + 11.0 * PCLK_PERIOD + offset);
            core_rst_pin_n = 1'b0;
            #(length);
            core_rst_pin_n = 1'b1;
          end
          begin
            repeat (10) @(posedge pclk);
            apb(1'(write), ADDR, new_value, rdata, error, done);
          end
        join
        if (!done) begin
          fail($sformatf("sweep: transfer at offset %0.2f did not complete", offset));
        end
        wait_core_ready();
        if (error === 1'b1) begin
          refused++;
        end else begin
          answered++;
        end
        if (write == 0 && error === 1'b0) begin
          if (offset > 0.0 && rdata !== old_value || offset <= 0.0 && rdata !== RESET_VALUE) begin
            fail($sformatf("sweep: read at offset %0.2f gave %h (old %h)", offset, rdata, old_value));
          end
        end
        if (write == 0 && error === 1'b1 && rdata !== 32'd0) begin
          fail($sformatf("sweep: refused read at offset %0.2f gave data %h", offset, rdata));
        end
        expect_read(ADDR, (write == 1 && offset <= 0.0 && error === 1'b0) ? new_value : RESET_VALUE,
                    1'b0, $sformatf("sweep value, write %0d at offset %0.2f error %b", write, offset, error));
        model_reset();
        for (int k = 0; k < 256; k++) begin
          model[12'h400 + 12'(4 * k)] = u_tmpl.u_sram.mem[k];
        end
      end
    end
    read_all("after the core reset sweep");
    $display("core reset sweep: %0d answered, %0d refused", answered, refused);
    if (answered == 0 || refused == 0) begin
      fail("core reset sweep missed a case");
    end
  endtask

  // ==========================================================================
  // Template write against a core reset
  // ==========================================================================

  // The reset falls at offset ns from the start of the setup phase of a
  // template write, with the write answered or refused. The template has no
  // reset. A write that completes without pslverr must be in the template
  // when it is read back after the reset; one that completes with pslverr
  // may have left the old or the new word. The step of 0.73 ns puts the
  // reset in every pclk and core cycle of the transfer at many phases.
  localparam int SWEEP_CYCLES = 24;

  task automatic template_reset_sweep();
    int answered;
    int refused_old;
    int refused_new;
    int pclk_hits [SWEEP_CYCLES];
    int core_hits [SWEEP_CYCLES];

    answered    = 0;
    refused_old = 0;
    refused_new = 0;
    foreach (pclk_hits[i]) begin
      pclk_hits[i] = 0;
      core_hits[i] = 0;
    end

    for (real offset = -40.0; offset < 200.0; offset += 0.73) begin
      logic [11:0] addr;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] rdata;
      logic [31:0] final_value;
      logic        error;
      logic        read_error;
      bit          done;
      bit          read_done;
      real         length;
      realtime     setup_time;
      realtime     reset_time;
      int          pclk_cycle;
      int          core_cycle;

      addr      = 12'h400 + 12'(4 * ($urandom() % 256));
      old_value = $urandom();
      new_value = ~old_value;
      expect_write(addr, old_value, 1'b0, "template sweep set-up");
      length = CORE_RESET + ((($urandom() % 4) == 0) ? real'($urandom() % 300) : 0.0);

      // Cycles counted from the setup phase
      @(posedge pclk);
      setup_time = $realtime + 2.0 + 11.0 * PCLK_PERIOD;
      reset_time = setup_time + offset;
      core_cycle = 0;
      fork
        begin
          #(2.0 + 11.0 * PCLK_PERIOD + offset);
          core_rst_pin_n = 1'b0;
          #(length);
          core_rst_pin_n = 1'b1;
        end
        begin
          repeat (10) @(posedge pclk);
          apb(1'b1, addr, new_value, rdata, error, done);
        end
        begin
          while ($realtime < reset_time) begin
            @(posedge core_clk);
            if ($realtime > setup_time && $realtime <= reset_time) begin
              core_cycle++;
            end
          end
        end
      join
      pclk_cycle = (offset < 0.0) ? 0 : 1 + int'($floor(offset / PCLK_PERIOD));
      core_cycle = (offset < 0.0) ? 0 : 1 + core_cycle;
      if (pclk_cycle < SWEEP_CYCLES) begin
        pclk_hits[pclk_cycle]++;
      end
      if (core_cycle < SWEEP_CYCLES) begin
        core_hits[core_cycle]++;
      end
      if (!done) begin
        fail($sformatf("template sweep: write at offset %0.2f did not complete", offset));
        continue;
      end

      // Read back with BANK_EN 0, as the core reset leaves it
      wait_core_ready();
      apb(1'b0, addr, 32'd0, final_value, read_error, read_done);
      if (!read_done || read_error !== 1'b0) begin
        fail($sformatf("template sweep: read back at offset %0.2f refused", offset));
      end else if (error === 1'b0) begin
        answered++;
        if (final_value !== new_value) begin
          fail($sformatf("template sweep: write answered at offset %0.2f, word %h holds %h, written %h (old %h)",
                         offset, addr[9:2], final_value, new_value, old_value));
        end
      end else if (final_value === old_value) begin
        refused_old++;
      end else if (final_value === new_value) begin
        refused_new++;
      end else begin
        fail($sformatf("template sweep: write refused at offset %0.2f, word %h holds %h, neither %h nor %h",
                       offset, addr[9:2], final_value, old_value, new_value));
      end
    end

    model_reset();
    for (int k = 0; k < 256; k++) begin
      model[12'h400 + 12'(4 * k)] = u_tmpl.u_sram.mem[k];
    end
    read_all("after the template reset sweep");

    // Cycles and outcomes covered
    $display("template reset sweep: %0d answered, %0d refused with the old word, %0d refused with the new word",
             answered, refused_old, refused_new);
    for (int i = 0; i < SWEEP_CYCLES; i++) begin
      if (pclk_hits[i] != 0 || core_hits[i] != 0) begin
        $display("  cycle %2d: reset in pclk cycle %0d times, in core cycle %0d times", i, pclk_hits[i], core_hits[i]);
      end
    end
    if (answered == 0 || refused_old == 0 || refused_new == 0) begin
      fail("template reset sweep missed an outcome");
    end
    for (int i = 0; i <= 9; i++) begin
      if (pclk_hits[i] < 2) begin
        fail($sformatf("template reset sweep: pclk cycle %0d hit %0d times", i, pclk_hits[i]));
      end
    end
    for (int i = 0; i <= 16; i++) begin
      if (core_hits[i] < 2) begin
        fail($sformatf("template reset sweep: core cycle %0d hit %0d times", i, core_hits[i]));
      end
    end
  endtask

  // ==========================================================================
  // APB reset sweep
  // ==========================================================================

  // presetn cuts a write short at every phase. The master abandons the
  // transfer, as a bus reset does, and starts a read in the first cycle
  // after presetn ends. The write may or may not have reached the core.
  task automatic apb_reset_sweep();
    localparam logic [11:0] ADDR = 12'h0A8;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic        error;
    bit          done;
    for (real offset = 0.0; offset < 200.0; offset += 3.1) begin
      old_value = $urandom();
      new_value = ~old_value;
      expect_write(ADDR, old_value, 1'b0, "apb sweep set-up");
      @(posedge pclk);
      fork
        begin
          #(2.0 + offset);
          presetn_pin    = 1'b0;
          abort_transfer = 1'b1;
          #(APB_RESET + real'($urandom() % 40));
          presetn_pin    = 1'b1;
        end
        apb(1'b1, ADDR, new_value, rdata, error, done);
      join
      abort_transfer = 1'b0;
      apb(1'b0, ADDR, 32'd0, rdata, error, done);
      if (!done || error !== 1'b0 || rdata !== old_value && rdata !== new_value) begin
        fail($sformatf("apb sweep: read after presetn at offset %0.2f gave %h error %b", offset, rdata, error));
      end
      expect_write(ADDR, old_value, 1'b0, "apb sweep after");
      expect_read(ADDR, old_value, 1'b0, "apb sweep after");
    end
    model[ADDR] = old_value;
  endtask

endmodule
