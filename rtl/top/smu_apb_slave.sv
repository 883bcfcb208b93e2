// APB slave in the pclk domain with the pclk side of the configuration handshake.
// Local registers answer in the cycle after the access starts. A program write
// or entry command holds its fields stable, raises the request once the
// previous acknowledge has fallen, and completes when the acknowledge rises.
// The error response is decided when the access starts, from the synchronized
// core ready flag, and a raised request is withdrawn only by presetn.
module smu_apb_slave
  import smu_pkg::*;
(
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [11:0]            paddr,
  input  logic [WORD_WIDTH-1:0]  pwdata,
  output logic [WORD_WIDTH-1:0]  prdata,
  output logic                   pready,
  output logic                   pslverr,

  input  logic                   core_ready,
  output logic                   request,
  output logic [1:0]             request_op,
  output logic [2:0]             request_bank,
  output logic [ENTRY_WIDTH-1:0] request_addr,
  output logic [WORD_WIDTH-1:0]  request_wdata,
  input  logic                   acknowledge,
  input  logic [WORD_WIDTH-1:0]  read_lo,
  input  logic [WORD_WIDTH-1:0]  read_hi
);

  localparam logic [11:0] ADDR_ENTRY_INDEX = 12'h040;
  localparam logic [11:0] ADDR_ENTRY_LO = 12'h044;
  localparam logic [11:0] ADDR_ENTRY_HI = 12'h048;
  localparam logic [11:0] ADDR_ENTRY_CMD = 12'h04C;
  localparam logic [11:0] ADDR_STATUS = 12'h050;

  localparam logic [WORD_WIDTH-1:0] CMD_READ = 32'd1;
  localparam logic [WORD_WIDTH-1:0] CMD_WRITE_LO = 32'd2;
  localparam logic [WORD_WIDTH-1:0] CMD_WRITE_HI = 32'd3;

  typedef enum logic [1:0] {
    IDLE,
    RESPOND,
    WAIT_RELEASE,
    WAIT_ACK
  } state_t;

  state_t                 state;
  logic                   reset_sync_n;
  logic                   apb_reset;
  logic                   ready_seen;
  logic                   ack_seen;

  logic [INDEX_WIDTH-1:0] entry_index;
  logic [WORD_WIDTH-1:0]  entry_lo;
  logic [WORD_WIDTH-1:0]  entry_hi;

  logic                   start;
  logic                   hit_prog;
  logic                   hit_index;
  logic                   hit_lo;
  logic                   hit_hi;
  logic                   hit_cmd;
  logic                   hit_status;
  logic                   command_valid;
  logic                   core_access;
  logic                   access_error;
  logic [WORD_WIDTH-1:0]  read_value;
  logic [1:0]             start_op;
  logic                   read_pending;
  logic                   pready_q;
  logic                   pslverr_q;

  // synchronizers
  smu_sync u_reset_sync (
    .clk(pclk),
    .d(presetn),
    .q(reset_sync_n)
  );

  assign apb_reset = ~reset_sync_n;

  smu_sync u_ready_sync (
    .clk(pclk),
    .d(core_ready),
    .q(ready_seen)
  );

  smu_sync u_ack_sync (
    .clk(pclk),
    .d(acknowledge),
    .q(ack_seen)
  );

  // address decode
  assign hit_prog = (paddr[11:6] == 6'd0) & (paddr[1:0] == 2'd0);
  assign hit_index = (paddr == ADDR_ENTRY_INDEX);
  assign hit_lo = (paddr == ADDR_ENTRY_LO);
  assign hit_hi = (paddr == ADDR_ENTRY_HI);
  assign hit_cmd = (paddr == ADDR_ENTRY_CMD);
  assign hit_status = (paddr == ADDR_STATUS);

  assign command_valid = (pwdata == CMD_READ) | (pwdata == CMD_WRITE_LO) | (pwdata == CMD_WRITE_HI);

  // error response, decided at the start
  assign core_access = pwrite & (hit_prog | (hit_cmd & command_valid));
  assign access_error = ~(hit_prog | hit_index | hit_lo | hit_hi | hit_cmd | hit_status)
                      | (pwrite & hit_cmd & ~command_valid)
                      | (core_access & ~ready_seen);

  assign start = (state == IDLE) & psel & ~apb_reset;

  // local register read
  always_comb begin
    read_value = '0;
    if (!pwrite) begin
      if (hit_index) begin
        read_value = {{(WORD_WIDTH - INDEX_WIDTH){1'b0}}, entry_index};
      end else if (hit_lo) begin
        read_value = entry_lo;
      end else if (hit_hi) begin
        read_value = entry_hi;
      end else if (hit_status) begin
        read_value = {{(WORD_WIDTH - 1){1'b0}}, ready_seen};
      end
    end
  end

  // bank operation code
  always_comb begin
    if (hit_prog) begin
      start_op = CFG_PROG_WRITE;
    end else if (pwdata == CMD_READ) begin
      start_op = CFG_READ;
    end else if (pwdata == CMD_WRITE_LO) begin
      start_op = CFG_WRITE_LO;
    end else begin
      start_op = CFG_WRITE_HI;
    end
  end

  // access state
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state <= IDLE;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      request <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (core_access & ~access_error) begin
              read_pending <= (start_op == CFG_READ);
              if (ack_seen) begin
                state <= WAIT_RELEASE;
              end else begin
                state <= WAIT_ACK;
                request <= 1'b1;
              end
            end else begin
              state <= RESPOND;
              pready_q <= 1'b1;
              pslverr_q <= access_error;
            end
          end
        end
        WAIT_RELEASE: begin
          if (!ack_seen) begin
            state <= WAIT_ACK;
            request <= 1'b1;
          end
        end
        WAIT_ACK: begin
          if (ack_seen) begin
            state <= RESPOND;
            request <= 1'b0;
            pready_q <= 1'b1;
          end
        end
        default: begin
          if (psel & penable) begin
            state <= IDLE;
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign pready = pready_q;
  assign pslverr = pslverr_q;

  // read data
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      prdata <= '0;
    end else if (start) begin
      prdata <= access_error ? '0 : read_value;
    end
  end

  // held operation fields
  always_ff @(posedge pclk) begin
    if (start & core_access & ~access_error) begin
      request_op <= start_op;
      request_bank <= hit_prog ? 3'd0 : entry_index[2:0];
      request_addr <= hit_prog ? ENTRY_WIDTH'(paddr[5:2]) : entry_index[INDEX_WIDTH-1:3];
      request_wdata <= hit_prog ? pwdata : ((start_op == CFG_WRITE_HI) ? entry_hi : entry_lo);
    end
  end

  // entry registers
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      entry_index <= '0;
      entry_lo <= '0;
      entry_hi <= '0;
    end else if (start & pwrite & ~access_error) begin
      if (hit_index) begin
        entry_index <= pwdata[INDEX_WIDTH-1:0];
      end
      if (hit_lo) begin
        entry_lo <= pwdata;
      end
      if (hit_hi) begin
        entry_hi <= pwdata;
      end
    end else if ((state == WAIT_ACK) & ack_seen & read_pending) begin
      entry_lo <= read_lo;
      entry_hi <= read_hi;
    end
  end

endmodule
