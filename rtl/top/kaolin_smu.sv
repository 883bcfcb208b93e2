// Kaolin-SMU top level with the request hub, the configuration path and the
// eight banks. Each pipeline's requests pass an input register and an ingress
// queue and are steered by index[2:0] to a bank through a broadcast dispatch
// register. Responses return through per-bank buffers and a round-robin
// collector into the output register, eight cycles after the request when
// there is no contention. The APB slave reaches the banks through a four-phase
// handshake into clk_core and a registered configuration bus.
module kaolin_smu
  import smu_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_n,

  input  logic                         pipe0_req_valid,
  input  logic [INDEX_WIDTH-1:0]       pipe0_req_index,
  input  logic [PROG_WIDTH-1:0]        pipe0_req_prog,
  input  logic [WORD_WIDTH-1:0]        pipe0_req_opa,
  input  logic [WORD_WIDTH-1:0]        pipe0_req_opb,
  input  logic [TAG_WIDTH-1:0]         pipe0_req_tag,
  output logic                         pipe0_req_credit,
  output logic                         pipe0_rsp_valid,
  output logic [WORD_WIDTH-1:0]        pipe0_rsp_data,
  output logic [TAG_WIDTH-1:0]         pipe0_rsp_tag,

  input  logic                         pipe1_req_valid,
  input  logic [INDEX_WIDTH-1:0]       pipe1_req_index,
  input  logic [PROG_WIDTH-1:0]        pipe1_req_prog,
  input  logic [WORD_WIDTH-1:0]        pipe1_req_opa,
  input  logic [WORD_WIDTH-1:0]        pipe1_req_opb,
  input  logic [TAG_WIDTH-1:0]         pipe1_req_tag,
  output logic                         pipe1_req_credit,
  output logic                         pipe1_rsp_valid,
  output logic [WORD_WIDTH-1:0]        pipe1_rsp_data,
  output logic [TAG_WIDTH-1:0]         pipe1_rsp_tag,

  input  logic                         pipe2_req_valid,
  input  logic [INDEX_WIDTH-1:0]       pipe2_req_index,
  input  logic [PROG_WIDTH-1:0]        pipe2_req_prog,
  input  logic [WORD_WIDTH-1:0]        pipe2_req_opa,
  input  logic [WORD_WIDTH-1:0]        pipe2_req_opb,
  input  logic [TAG_WIDTH-1:0]         pipe2_req_tag,
  output logic                         pipe2_req_credit,
  output logic                         pipe2_rsp_valid,
  output logic [WORD_WIDTH-1:0]        pipe2_rsp_data,
  output logic [TAG_WIDTH-1:0]         pipe2_rsp_tag,

  input  logic                         pipe3_req_valid,
  input  logic [INDEX_WIDTH-1:0]       pipe3_req_index,
  input  logic [PROG_WIDTH-1:0]        pipe3_req_prog,
  input  logic [WORD_WIDTH-1:0]        pipe3_req_opa,
  input  logic [WORD_WIDTH-1:0]        pipe3_req_opb,
  input  logic [TAG_WIDTH-1:0]         pipe3_req_tag,
  output logic                         pipe3_req_credit,
  output logic                         pipe3_rsp_valid,
  output logic [WORD_WIDTH-1:0]        pipe3_rsp_data,
  output logic [TAG_WIDTH-1:0]         pipe3_rsp_tag,

  input  logic                         pclk,
  input  logic                         presetn,
  input  logic                         psel,
  input  logic                         penable,
  input  logic                         pwrite,
  input  logic [11:0]                  paddr,
  input  logic [WORD_WIDTH-1:0]        pwdata,
  output logic [WORD_WIDTH-1:0]        prdata,
  output logic                         pready,
  output logic                         pslverr,

  input  logic                         scan_en,
  // The top's own chain inputs stay open until scan insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0]   scan_out
);

  localparam int BANK_SCAN_BITS = BANKS * BANK_SCAN_CHAINS;

  logic                   core_reset;
  logic                   core_ready;
  logic [BANKS-1:0]       bank_reset_n;

  logic [PIPES-1:0]       req_valid;
  logic [INDEX_WIDTH-1:0] req_index [PIPES];
  logic [PROG_WIDTH-1:0]  req_prog [PIPES];
  logic [WORD_WIDTH-1:0]  req_opa [PIPES];
  logic [WORD_WIDTH-1:0]  req_opb [PIPES];
  logic [TAG_WIDTH-1:0]   req_tag [PIPES];
  logic [PIPES-1:0]       req_credit;
  logic [PIPES-1:0]       rsp_valid;
  logic [WORD_WIDTH-1:0]  rsp_data [PIPES];
  logic [TAG_WIDTH-1:0]   rsp_tag [PIPES];

  logic [BANKS-1:0]       dispatch_valid [PIPES];
  logic [ENTRY_WIDTH-1:0] dispatch_entry [PIPES];
  logic [PROG_WIDTH-1:0]  dispatch_prog [PIPES];
  logic [WORD_WIDTH-1:0]  dispatch_opa [PIPES];
  logic [WORD_WIDTH-1:0]  dispatch_opb [PIPES];
  logic [TAG_WIDTH-1:0]   dispatch_tag [PIPES];
  logic [BANKS-1:0]       bank_deq [PIPES];

  logic [BANKS-1:0]       bank_rsp_valid [PIPES];
  logic [BANKS-1:0][WORD_WIDTH-1:0] bank_rsp_data [PIPES];
  logic [BANKS-1:0][TAG_WIDTH-1:0]  bank_rsp_tag [PIPES];
  logic [BANKS-1:0]       bank_rsp_credit [PIPES];

  logic                   request;
  logic [1:0]             request_op;
  logic [2:0]             request_bank;
  logic [ENTRY_WIDTH-1:0] request_addr;
  logic [WORD_WIDTH-1:0]  request_wdata;
  logic                   acknowledge;
  logic [WORD_WIDTH-1:0]  read_lo;
  logic [WORD_WIDTH-1:0]  read_hi;

  logic                   cfg_valid;
  logic [2:0]             cfg_bank;
  logic [1:0]             cfg_op;
  logic [ENTRY_WIDTH-1:0] cfg_addr;
  logic [WORD_WIDTH-1:0]  cfg_wdata;
  logic [BANKS-1:0]       bank_cfg_rvalid;
  logic [BANKS-1:0][WORD_WIDTH-1:0] bank_cfg_rdata;

  // pipeline pins
  // Credits and response valids come straight from their registers, which
  // the core reset clears at the fourth clk_core edge after rst_n falls.
  assign req_valid[0] = pipe0_req_valid;
  assign req_index[0] = pipe0_req_index;
  assign req_prog[0] = pipe0_req_prog;
  assign req_opa[0] = pipe0_req_opa;
  assign req_opb[0] = pipe0_req_opb;
  assign req_tag[0] = pipe0_req_tag;
  assign pipe0_req_credit = req_credit[0];
  assign pipe0_rsp_valid = rsp_valid[0];
  assign pipe0_rsp_data = rsp_data[0];
  assign pipe0_rsp_tag = rsp_tag[0];

  assign req_valid[1] = pipe1_req_valid;
  assign req_index[1] = pipe1_req_index;
  assign req_prog[1] = pipe1_req_prog;
  assign req_opa[1] = pipe1_req_opa;
  assign req_opb[1] = pipe1_req_opb;
  assign req_tag[1] = pipe1_req_tag;
  assign pipe1_req_credit = req_credit[1];
  assign pipe1_rsp_valid = rsp_valid[1];
  assign pipe1_rsp_data = rsp_data[1];
  assign pipe1_rsp_tag = rsp_tag[1];

  assign req_valid[2] = pipe2_req_valid;
  assign req_index[2] = pipe2_req_index;
  assign req_prog[2] = pipe2_req_prog;
  assign req_opa[2] = pipe2_req_opa;
  assign req_opb[2] = pipe2_req_opb;
  assign req_tag[2] = pipe2_req_tag;
  assign pipe2_req_credit = req_credit[2];
  assign pipe2_rsp_valid = rsp_valid[2];
  assign pipe2_rsp_data = rsp_data[2];
  assign pipe2_rsp_tag = rsp_tag[2];

  assign req_valid[3] = pipe3_req_valid;
  assign req_index[3] = pipe3_req_index;
  assign req_prog[3] = pipe3_req_prog;
  assign req_opa[3] = pipe3_req_opa;
  assign req_opb[3] = pipe3_req_opb;
  assign req_tag[3] = pipe3_req_tag;
  assign pipe3_req_credit = req_credit[3];
  assign pipe3_rsp_valid = rsp_valid[3];
  assign pipe3_rsp_data = rsp_data[3];
  assign pipe3_rsp_tag = rsp_tag[3];

  // resets and link start
  smu_reset_control u_reset_control (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .core_reset(core_reset),
    .core_ready(core_ready),
    .bank_reset_n(bank_reset_n)
  );

  // request path
  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : gen_pipe
    smu_ingress u_ingress (
      .clk_core(clk_core),
      .core_reset(core_reset),
      .core_ready(core_ready),
      .scan_en(scan_en),
      .pipe_valid(req_valid[pipe]),
      .pipe_index(req_index[pipe]),
      .pipe_prog(req_prog[pipe]),
      .pipe_opa(req_opa[pipe]),
      .pipe_opb(req_opb[pipe]),
      .pipe_tag(req_tag[pipe]),
      .pipe_credit(req_credit[pipe]),
      .bank_deq(bank_deq[pipe]),
      .dispatch_valid(dispatch_valid[pipe]),
      .dispatch_entry(dispatch_entry[pipe]),
      .dispatch_prog(dispatch_prog[pipe]),
      .dispatch_opa(dispatch_opa[pipe]),
      .dispatch_opb(dispatch_opb[pipe]),
      .dispatch_tag(dispatch_tag[pipe])
    );

    smu_collector u_collector (
      .clk_core(clk_core),
      .core_reset(core_reset),
      .scan_en(scan_en),
      .bank_valid(bank_rsp_valid[pipe]),
      .bank_data(bank_rsp_data[pipe]),
      .bank_tag(bank_rsp_tag[pipe]),
      .bank_credit(bank_rsp_credit[pipe]),
      .pipe_valid(rsp_valid[pipe]),
      .pipe_data(rsp_data[pipe]),
      .pipe_tag(rsp_tag[pipe])
    );
  end

  // configuration path
  smu_apb_slave u_apb_slave (
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .core_ready(core_ready),
    .request(request),
    .request_op(request_op),
    .request_bank(request_bank),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .read_lo(read_lo),
    .read_hi(read_hi)
  );

  smu_config_core u_config_core (
    .clk_core(clk_core),
    .core_reset(core_reset),
    .core_ready(core_ready),
    .scan_en(scan_en),
    .request(request),
    .request_op(request_op),
    .request_bank(request_bank),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .read_lo(read_lo),
    .read_hi(read_hi),
    .cfg_valid(cfg_valid),
    .cfg_bank(cfg_bank),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .bank_rvalid(bank_cfg_rvalid),
    .bank_rdata(bank_cfg_rdata)
  );

  // banks
  smu_bank u_bank0 (
    .clk_core(clk_core),
    .rst_n(bank_reset_n[0]),
    .bank_id(3'd0),
    .req0_valid(dispatch_valid[0][0]),
    .req0_index(dispatch_entry[0]),
    .req0_prog(dispatch_prog[0]),
    .req0_opa(dispatch_opa[0]),
    .req0_opb(dispatch_opb[0]),
    .req0_tag(dispatch_tag[0]),
    .req0_deq(bank_deq[0][0]),
    .rsp0_valid(bank_rsp_valid[0][0]),
    .rsp0_data(bank_rsp_data[0][0]),
    .rsp0_tag(bank_rsp_tag[0][0]),
    .rsp0_credit(bank_rsp_credit[0][0]),
    .req1_valid(dispatch_valid[1][0]),
    .req1_index(dispatch_entry[1]),
    .req1_prog(dispatch_prog[1]),
    .req1_opa(dispatch_opa[1]),
    .req1_opb(dispatch_opb[1]),
    .req1_tag(dispatch_tag[1]),
    .req1_deq(bank_deq[1][0]),
    .rsp1_valid(bank_rsp_valid[1][0]),
    .rsp1_data(bank_rsp_data[1][0]),
    .rsp1_tag(bank_rsp_tag[1][0]),
    .rsp1_credit(bank_rsp_credit[1][0]),
    .req2_valid(dispatch_valid[2][0]),
    .req2_index(dispatch_entry[2]),
    .req2_prog(dispatch_prog[2]),
    .req2_opa(dispatch_opa[2]),
    .req2_opb(dispatch_opb[2]),
    .req2_tag(dispatch_tag[2]),
    .req2_deq(bank_deq[2][0]),
    .rsp2_valid(bank_rsp_valid[2][0]),
    .rsp2_data(bank_rsp_data[2][0]),
    .rsp2_tag(bank_rsp_tag[2][0]),
    .rsp2_credit(bank_rsp_credit[2][0]),
    .req3_valid(dispatch_valid[3][0]),
    .req3_index(dispatch_entry[3]),
    .req3_prog(dispatch_prog[3]),
    .req3_opa(dispatch_opa[3]),
    .req3_opb(dispatch_opb[3]),
    .req3_tag(dispatch_tag[3]),
    .req3_deq(bank_deq[3][0]),
    .rsp3_valid(bank_rsp_valid[3][0]),
    .rsp3_data(bank_rsp_data[3][0]),
    .rsp3_tag(bank_rsp_tag[3][0]),
    .rsp3_credit(bank_rsp_credit[3][0]),
    .cfg_valid(cfg_valid),
    .cfg_bank(cfg_bank),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(bank_cfg_rvalid[0]),
    .cfg_rdata(bank_cfg_rdata[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  smu_bank u_bank1 (
    .clk_core(clk_core),
    .rst_n(bank_reset_n[1]),
    .bank_id(3'd1),
    .req0_valid(dispatch_valid[0][1]),
    .req0_index(dispatch_entry[0]),
    .req0_prog(dispatch_prog[0]),
    .req0_opa(dispatch_opa[0]),
    .req0_opb(dispatch_opb[0]),
    .req0_tag(dispatch_tag[0]),
    .req0_deq(bank_deq[0][1]),
    .rsp0_valid(bank_rsp_valid[0][1]),
    .rsp0_data(bank_rsp_data[0][1]),
    .rsp0_tag(bank_rsp_tag[0][1]),
    .rsp0_credit(bank_rsp_credit[0][1]),
    .req1_valid(dispatch_valid[1][1]),
    .req1_index(dispatch_entry[1]),
    .req1_prog(dispatch_prog[1]),
    .req1_opa(dispatch_opa[1]),
    .req1_opb(dispatch_opb[1]),
    .req1_tag(dispatch_tag[1]),
    .req1_deq(bank_deq[1][1]),
    .rsp1_valid(bank_rsp_valid[1][1]),
    .rsp1_data(bank_rsp_data[1][1]),
    .rsp1_tag(bank_rsp_tag[1][1]),
    .rsp1_credit(bank_rsp_credit[1][1]),
    .req2_valid(dispatch_valid[2][1]),
    .req2_index(dispatch_entry[2]),
    .req2_prog(dispatch_prog[2]),
    .req2_opa(dispatch_opa[2]),
    .req2_opb(dispatch_opb[2]),
    .req2_tag(dispatch_tag[2]),
    .req2_deq(bank_deq[2][1]),
    .rsp2_valid(bank_rsp_valid[2][1]),
    .rsp2_data(bank_rsp_data[2][1]),
    .rsp2_tag(bank_rsp_tag[2][1]),
    .rsp2_credit(bank_rsp_credit[2][1]),
    .req3_valid(dispatch_valid[3][1]),
    .req3_index(dispatch_entry[3]),
    .req3_prog(dispatch_prog[3]),
    .req3_opa(dispatch_opa[3]),
    .req3_opb(dispatch_opb[3]),
    .req3_tag(dispatch_tag[3]),
    .req3_deq(bank_deq[3][1]),
    .rsp3_valid(bank_rsp_valid[3][1]),
    .rsp3_data(bank_rsp_data[3][1]),
    .rsp3_tag(bank_rsp_tag[3][1]),
    .rsp3_credit(bank_rsp_credit[3][1]),
    .cfg_valid(cfg_valid),
    .cfg_bank(cfg_bank),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(bank_cfg_rvalid[1]),
    .cfg_rdata(bank_cfg_rdata[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  smu_bank u_bank2 (
    .clk_core(clk_core),
    .rst_n(bank_reset_n[2]),
    .bank_id(3'd2),
    .req0_valid(dispatch_valid[0][2]),
    .req0_index(dispatch_entry[0]),
    .req0_prog(dispatch_prog[0]),
    .req0_opa(dispatch_opa[0]),
    .req0_opb(dispatch_opb[0]),
    .req0_tag(dispatch_tag[0]),
    .req0_deq(bank_deq[0][2]),
    .rsp0_valid(bank_rsp_valid[0][2]),
    .rsp0_data(bank_rsp_data[0][2]),
    .rsp0_tag(bank_rsp_tag[0][2]),
    .rsp0_credit(bank_rsp_credit[0][2]),
    .req1_valid(dispatch_valid[1][2]),
    .req1_index(dispatch_entry[1]),
    .req1_prog(dispatch_prog[1]),
    .req1_opa(dispatch_opa[1]),
    .req1_opb(dispatch_opb[1]),
    .req1_tag(dispatch_tag[1]),
    .req1_deq(bank_deq[1][2]),
    .rsp1_valid(bank_rsp_valid[1][2]),
    .rsp1_data(bank_rsp_data[1][2]),
    .rsp1_tag(bank_rsp_tag[1][2]),
    .rsp1_credit(bank_rsp_credit[1][2]),
    .req2_valid(dispatch_valid[2][2]),
    .req2_index(dispatch_entry[2]),
    .req2_prog(dispatch_prog[2]),
    .req2_opa(dispatch_opa[2]),
    .req2_opb(dispatch_opb[2]),
    .req2_tag(dispatch_tag[2]),
    .req2_deq(bank_deq[2][2]),
    .rsp2_valid(bank_rsp_valid[2][2]),
    .rsp2_data(bank_rsp_data[2][2]),
    .rsp2_tag(bank_rsp_tag[2][2]),
    .rsp2_credit(bank_rsp_credit[2][2]),
    .req3_valid(dispatch_valid[3][2]),
    .req3_index(dispatch_entry[3]),
    .req3_prog(dispatch_prog[3]),
    .req3_opa(dispatch_opa[3]),
    .req3_opb(dispatch_opb[3]),
    .req3_tag(dispatch_tag[3]),
    .req3_deq(bank_deq[3][2]),
    .rsp3_valid(bank_rsp_valid[3][2]),
    .rsp3_data(bank_rsp_data[3][2]),
    .rsp3_tag(bank_rsp_tag[3][2]),
    .rsp3_credit(bank_rsp_credit[3][2]),
    .cfg_valid(cfg_valid),
    .cfg_bank(cfg_bank),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(bank_cfg_rvalid[2]),
    .cfg_rdata(bank_cfg_rdata[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  smu_bank u_bank3 (
    .clk_core(clk_core),
    .rst_n(bank_reset_n[3]),
    .bank_id(3'd3),
    .req0_valid(dispatch_valid[0][3]),
    .req0_index(dispatch_entry[0]),
    .req0_prog(dispatch_prog[0]),
    .req0_opa(dispatch_opa[0]),
    .req0_opb(dispatch_opb[0]),
    .req0_tag(dispatch_tag[0]),
    .req0_deq(bank_deq[0][3]),
    .rsp0_valid(bank_rsp_valid[0][3]),
    .rsp0_data(bank_rsp_data[0][3]),
    .rsp0_tag(bank_rsp_tag[0][3]),
    .rsp0_credit(bank_rsp_credit[0][3]),
    .req1_valid(dispatch_valid[1][3]),
    .req1_index(dispatch_entry[1]),
    .req1_prog(dispatch_prog[1]),
    .req1_opa(dispatch_opa[1]),
    .req1_opb(dispatch_opb[1]),
    .req1_tag(dispatch_tag[1]),
    .req1_deq(bank_deq[1][3]),
    .rsp1_valid(bank_rsp_valid[1][3]),
    .rsp1_data(bank_rsp_data[1][3]),
    .rsp1_tag(bank_rsp_tag[1][3]),
    .rsp1_credit(bank_rsp_credit[1][3]),
    .req2_valid(dispatch_valid[2][3]),
    .req2_index(dispatch_entry[2]),
    .req2_prog(dispatch_prog[2]),
    .req2_opa(dispatch_opa[2]),
    .req2_opb(dispatch_opb[2]),
    .req2_tag(dispatch_tag[2]),
    .req2_deq(bank_deq[2][3]),
    .rsp2_valid(bank_rsp_valid[2][3]),
    .rsp2_data(bank_rsp_data[2][3]),
    .rsp2_tag(bank_rsp_tag[2][3]),
    .rsp2_credit(bank_rsp_credit[2][3]),
    .req3_valid(dispatch_valid[3][3]),
    .req3_index(dispatch_entry[3]),
    .req3_prog(dispatch_prog[3]),
    .req3_opa(dispatch_opa[3]),
    .req3_opb(dispatch_opb[3]),
    .req3_tag(dispatch_tag[3]),
    .req3_deq(bank_deq[3][3]),
    .rsp3_valid(bank_rsp_valid[3][3]),
    .rsp3_data(bank_rsp_data[3][3]),
    .rsp3_tag(bank_rsp_tag[3][3]),
    .rsp3_credit(bank_rsp_credit[3][3]),
    .cfg_valid(cfg_valid),
    .cfg_bank(cfg_bank),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(bank_cfg_rvalid[3]),
    .cfg_rdata(bank_cfg_rdata[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  smu_bank u_bank4 (
    .clk_core(clk_core),
    .rst_n(bank_reset_n[4]),
    .bank_id(3'd4),
    .req0_valid(dispatch_valid[0][4]),
    .req0_index(dispatch_entry[0]),
    .req0_prog(dispatch_prog[0]),
    .req0_opa(dispatch_opa[0]),
    .req0_opb(dispatch_opb[0]),
    .req0_tag(dispatch_tag[0]),
    .req0_deq(bank_deq[0][4]),
    .rsp0_valid(bank_rsp_valid[0][4]),
    .rsp0_data(bank_rsp_data[0][4]),
    .rsp0_tag(bank_rsp_tag[0][4]),
    .rsp0_credit(bank_rsp_credit[0][4]),
    .req1_valid(dispatch_valid[1][4]),
    .req1_index(dispatch_entry[1]),
    .req1_prog(dispatch_prog[1]),
    .req1_opa(dispatch_opa[1]),
    .req1_opb(dispatch_opb[1]),
    .req1_tag(dispatch_tag[1]),
    .req1_deq(bank_deq[1][4]),
    .rsp1_valid(bank_rsp_valid[1][4]),
    .rsp1_data(bank_rsp_data[1][4]),
    .rsp1_tag(bank_rsp_tag[1][4]),
    .rsp1_credit(bank_rsp_credit[1][4]),
    .req2_valid(dispatch_valid[2][4]),
    .req2_index(dispatch_entry[2]),
    .req2_prog(dispatch_prog[2]),
    .req2_opa(dispatch_opa[2]),
    .req2_opb(dispatch_opb[2]),
    .req2_tag(dispatch_tag[2]),
    .req2_deq(bank_deq[2][4]),
    .rsp2_valid(bank_rsp_valid[2][4]),
    .rsp2_data(bank_rsp_data[2][4]),
    .rsp2_tag(bank_rsp_tag[2][4]),
    .rsp2_credit(bank_rsp_credit[2][4]),
    .req3_valid(dispatch_valid[3][4]),
    .req3_index(dispatch_entry[3]),
    .req3_prog(dispatch_prog[3]),
    .req3_opa(dispatch_opa[3]),
    .req3_opb(dispatch_opb[3]),
    .req3_tag(dispatch_tag[3]),
    .req3_deq(bank_deq[3][4]),
    .rsp3_valid(bank_rsp_valid[3][4]),
    .rsp3_data(bank_rsp_data[3][4]),
    .rsp3_tag(bank_rsp_tag[3][4]),
    .rsp3_credit(bank_rsp_credit[3][4]),
    .cfg_valid(cfg_valid),
    .cfg_bank(cfg_bank),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(bank_cfg_rvalid[4]),
    .cfg_rdata(bank_cfg_rdata[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[4 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[4 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  smu_bank u_bank5 (
    .clk_core(clk_core),
    .rst_n(bank_reset_n[5]),
    .bank_id(3'd5),
    .req0_valid(dispatch_valid[0][5]),
    .req0_index(dispatch_entry[0]),
    .req0_prog(dispatch_prog[0]),
    .req0_opa(dispatch_opa[0]),
    .req0_opb(dispatch_opb[0]),
    .req0_tag(dispatch_tag[0]),
    .req0_deq(bank_deq[0][5]),
    .rsp0_valid(bank_rsp_valid[0][5]),
    .rsp0_data(bank_rsp_data[0][5]),
    .rsp0_tag(bank_rsp_tag[0][5]),
    .rsp0_credit(bank_rsp_credit[0][5]),
    .req1_valid(dispatch_valid[1][5]),
    .req1_index(dispatch_entry[1]),
    .req1_prog(dispatch_prog[1]),
    .req1_opa(dispatch_opa[1]),
    .req1_opb(dispatch_opb[1]),
    .req1_tag(dispatch_tag[1]),
    .req1_deq(bank_deq[1][5]),
    .rsp1_valid(bank_rsp_valid[1][5]),
    .rsp1_data(bank_rsp_data[1][5]),
    .rsp1_tag(bank_rsp_tag[1][5]),
    .rsp1_credit(bank_rsp_credit[1][5]),
    .req2_valid(dispatch_valid[2][5]),
    .req2_index(dispatch_entry[2]),
    .req2_prog(dispatch_prog[2]),
    .req2_opa(dispatch_opa[2]),
    .req2_opb(dispatch_opb[2]),
    .req2_tag(dispatch_tag[2]),
    .req2_deq(bank_deq[2][5]),
    .rsp2_valid(bank_rsp_valid[2][5]),
    .rsp2_data(bank_rsp_data[2][5]),
    .rsp2_tag(bank_rsp_tag[2][5]),
    .rsp2_credit(bank_rsp_credit[2][5]),
    .req3_valid(dispatch_valid[3][5]),
    .req3_index(dispatch_entry[3]),
    .req3_prog(dispatch_prog[3]),
    .req3_opa(dispatch_opa[3]),
    .req3_opb(dispatch_opb[3]),
    .req3_tag(dispatch_tag[3]),
    .req3_deq(bank_deq[3][5]),
    .rsp3_valid(bank_rsp_valid[3][5]),
    .rsp3_data(bank_rsp_data[3][5]),
    .rsp3_tag(bank_rsp_tag[3][5]),
    .rsp3_credit(bank_rsp_credit[3][5]),
    .cfg_valid(cfg_valid),
    .cfg_bank(cfg_bank),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(bank_cfg_rvalid[5]),
    .cfg_rdata(bank_cfg_rdata[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[5 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[5 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  smu_bank u_bank6 (
    .clk_core(clk_core),
    .rst_n(bank_reset_n[6]),
    .bank_id(3'd6),
    .req0_valid(dispatch_valid[0][6]),
    .req0_index(dispatch_entry[0]),
    .req0_prog(dispatch_prog[0]),
    .req0_opa(dispatch_opa[0]),
    .req0_opb(dispatch_opb[0]),
    .req0_tag(dispatch_tag[0]),
    .req0_deq(bank_deq[0][6]),
    .rsp0_valid(bank_rsp_valid[0][6]),
    .rsp0_data(bank_rsp_data[0][6]),
    .rsp0_tag(bank_rsp_tag[0][6]),
    .rsp0_credit(bank_rsp_credit[0][6]),
    .req1_valid(dispatch_valid[1][6]),
    .req1_index(dispatch_entry[1]),
    .req1_prog(dispatch_prog[1]),
    .req1_opa(dispatch_opa[1]),
    .req1_opb(dispatch_opb[1]),
    .req1_tag(dispatch_tag[1]),
    .req1_deq(bank_deq[1][6]),
    .rsp1_valid(bank_rsp_valid[1][6]),
    .rsp1_data(bank_rsp_data[1][6]),
    .rsp1_tag(bank_rsp_tag[1][6]),
    .rsp1_credit(bank_rsp_credit[1][6]),
    .req2_valid(dispatch_valid[2][6]),
    .req2_index(dispatch_entry[2]),
    .req2_prog(dispatch_prog[2]),
    .req2_opa(dispatch_opa[2]),
    .req2_opb(dispatch_opb[2]),
    .req2_tag(dispatch_tag[2]),
    .req2_deq(bank_deq[2][6]),
    .rsp2_valid(bank_rsp_valid[2][6]),
    .rsp2_data(bank_rsp_data[2][6]),
    .rsp2_tag(bank_rsp_tag[2][6]),
    .rsp2_credit(bank_rsp_credit[2][6]),
    .req3_valid(dispatch_valid[3][6]),
    .req3_index(dispatch_entry[3]),
    .req3_prog(dispatch_prog[3]),
    .req3_opa(dispatch_opa[3]),
    .req3_opb(dispatch_opb[3]),
    .req3_tag(dispatch_tag[3]),
    .req3_deq(bank_deq[3][6]),
    .rsp3_valid(bank_rsp_valid[3][6]),
    .rsp3_data(bank_rsp_data[3][6]),
    .rsp3_tag(bank_rsp_tag[3][6]),
    .rsp3_credit(bank_rsp_credit[3][6]),
    .cfg_valid(cfg_valid),
    .cfg_bank(cfg_bank),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(bank_cfg_rvalid[6]),
    .cfg_rdata(bank_cfg_rdata[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[6 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[6 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  smu_bank u_bank7 (
    .clk_core(clk_core),
    .rst_n(bank_reset_n[7]),
    .bank_id(3'd7),
    .req0_valid(dispatch_valid[0][7]),
    .req0_index(dispatch_entry[0]),
    .req0_prog(dispatch_prog[0]),
    .req0_opa(dispatch_opa[0]),
    .req0_opb(dispatch_opb[0]),
    .req0_tag(dispatch_tag[0]),
    .req0_deq(bank_deq[0][7]),
    .rsp0_valid(bank_rsp_valid[0][7]),
    .rsp0_data(bank_rsp_data[0][7]),
    .rsp0_tag(bank_rsp_tag[0][7]),
    .rsp0_credit(bank_rsp_credit[0][7]),
    .req1_valid(dispatch_valid[1][7]),
    .req1_index(dispatch_entry[1]),
    .req1_prog(dispatch_prog[1]),
    .req1_opa(dispatch_opa[1]),
    .req1_opb(dispatch_opb[1]),
    .req1_tag(dispatch_tag[1]),
    .req1_deq(bank_deq[1][7]),
    .rsp1_valid(bank_rsp_valid[1][7]),
    .rsp1_data(bank_rsp_data[1][7]),
    .rsp1_tag(bank_rsp_tag[1][7]),
    .rsp1_credit(bank_rsp_credit[1][7]),
    .req2_valid(dispatch_valid[2][7]),
    .req2_index(dispatch_entry[2]),
    .req2_prog(dispatch_prog[2]),
    .req2_opa(dispatch_opa[2]),
    .req2_opb(dispatch_opb[2]),
    .req2_tag(dispatch_tag[2]),
    .req2_deq(bank_deq[2][7]),
    .rsp2_valid(bank_rsp_valid[2][7]),
    .rsp2_data(bank_rsp_data[2][7]),
    .rsp2_tag(bank_rsp_tag[2][7]),
    .rsp2_credit(bank_rsp_credit[2][7]),
    .req3_valid(dispatch_valid[3][7]),
    .req3_index(dispatch_entry[3]),
    .req3_prog(dispatch_prog[3]),
    .req3_opa(dispatch_opa[3]),
    .req3_opb(dispatch_opb[3]),
    .req3_tag(dispatch_tag[3]),
    .req3_deq(bank_deq[3][7]),
    .rsp3_valid(bank_rsp_valid[3][7]),
    .rsp3_data(bank_rsp_data[3][7]),
    .rsp3_tag(bank_rsp_tag[3][7]),
    .rsp3_credit(bank_rsp_credit[3][7]),
    .cfg_valid(cfg_valid),
    .cfg_bank(cfg_bank),
    .cfg_op(cfg_op),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(bank_cfg_rvalid[7]),
    .cfg_rdata(bank_cfg_rdata[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[7 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out(scan_out[7 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS])
  );

  // Top chains are tied low here and connected by scan insertion.
  assign scan_out[TOP_SCAN_CHAINS-1:BANK_SCAN_BITS] = '0;

endmodule
