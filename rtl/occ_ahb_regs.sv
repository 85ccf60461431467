// AHB-Lite register file of the classifier on the fabric clock.
// A transfer is decoded in its address phase and completes in the following cycle, with no wait state
// for a mapped register and the two-cycle ERROR response for anything else. fab_rst_n is the bus
// HRESETn and resets the file directly, so the first transfer after its release is taken. STATUS,
// IRQ_STATUS and the counters read the values that come back from the core.
module occ_ahb_regs
  import occ_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output config_t     fabric_config,
  output logic [1:0]  fabric_irq_enable,
  output logic [1:0]  fabric_irq_clear,

  input  logic        status_busy,
  input  logic        status_start_pending,
  input  logic        status_core_reset,
  input  logic [1:0]  status_irq_pending,
  input  logic [15:0] status_frame_count,
  input  logic [17:0] status_covered_count,
  input  logic [17:0] status_uncovered_count
);

  // Register map, by word address
  localparam logic [3:0] REGISTER_ID = 4'd0;
  localparam logic [3:0] REGISTER_CTRL = 4'd1;
  localparam logic [3:0] REGISTER_STATUS = 4'd2;
  localparam logic [3:0] REGISTER_IRQ_STATUS = 4'd3;
  localparam logic [3:0] REGISTER_IRQ_ENABLE = 4'd4;
  localparam logic [3:0] REGISTER_GEOMETRY = 4'd5;
  localparam logic [3:0] REGISTER_COVER_THRESHOLD = 4'd6;
  localparam logic [3:0] REGISTER_UNCOVER_THRESHOLD = 4'd7;
  localparam logic [3:0] REGISTER_CONF_MIN = 4'd8;
  localparam logic [3:0] REGISTER_FLIP_LIMIT = 4'd9;
  localparam logic [3:0] REGISTER_FRAME_COUNT = 4'd10;
  localparam logic [3:0] REGISTER_COVERED_COUNT = 4'd11;
  localparam logic [3:0] REGISTER_UNCOVERED_COUNT = 4'd12;

  localparam logic [31:0] BLOCK_ID = 32'h0CC0_0100;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  logic [9:0] address_word;
  logic [3:0] register_index;
  logic transfer;
  logic mapped;
  logic read_only;
  logic access_error;

  logic data_write;
  logic data_read;
  logic [3:0] data_index;
  logic error_first;
  logic error_second;

  config_t config_register;
  logic [1:0] irq_enable_register;
  logic [31:0] read_data;

  // Address phase
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_word = ahb_haddr[11:2];
  assign register_index = address_word[3:0];

  always_comb begin
    mapped = address_word[9:4] == '0;
    read_only = 1'b0;
    case (register_index)
      REGISTER_ID,
      REGISTER_STATUS,
      REGISTER_FRAME_COUNT,
      REGISTER_COVERED_COUNT,
      REGISTER_UNCOVERED_COUNT: read_only = 1'b1;
      REGISTER_CTRL,
      REGISTER_IRQ_STATUS,
      REGISTER_IRQ_ENABLE,
      REGISTER_GEOMETRY,
      REGISTER_COVER_THRESHOLD,
      REGISTER_UNCOVER_THRESHOLD,
      REGISTER_CONF_MIN,
      REGISTER_FLIP_LIMIT: read_only = 1'b0;
      default: mapped = 1'b0;
    endcase
  end

  assign access_error = !mapped || ahb_hsize != SIZE_WORD || (ahb_hwrite && read_only);

  // Data phase and response
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_index <= '0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_write <= transfer && ahb_hwrite && !access_error;
      data_read <= transfer && !ahb_hwrite && !access_error;
      data_index <= register_index;
      error_first <= transfer && access_error;
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first || error_second;

  // Register writes
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      config_register <= CONFIG_RESET;
      irq_enable_register <= 2'b00;
    end else if (data_write) begin
      case (data_index)
        REGISTER_CTRL: config_register.prior_en <= ahb_hwdata[0];
        REGISTER_IRQ_ENABLE: irq_enable_register <= ahb_hwdata[1:0];
        REGISTER_GEOMETRY: begin
          config_register.width_words <= ahb_hwdata[4:0];
          config_register.height_rows <= ahb_hwdata[15:8];
        end
        REGISTER_COVER_THRESHOLD: config_register.cover_threshold <= ahb_hwdata[SUM_BITS-1:0];
        REGISTER_UNCOVER_THRESHOLD: config_register.uncover_threshold <= ahb_hwdata[SUM_BITS-1:0];
        REGISTER_CONF_MIN: config_register.conf_min <= ahb_hwdata[5:0];
        REGISTER_FLIP_LIMIT: config_register.flip_limit <= ahb_hwdata[1:0];
        default: ;
      endcase
    end
  end

  assign fabric_config = config_register;
  assign fabric_irq_enable = irq_enable_register;

  // Write one to clear, applied in the core
  assign fabric_irq_clear = (data_write && data_index == REGISTER_IRQ_STATUS) ? ahb_hwdata[1:0] : 2'b00;

  // Read data
  always_comb begin
    read_data = '0;
    if (data_read) begin
      case (data_index)
        REGISTER_ID: read_data = BLOCK_ID;
        REGISTER_CTRL: read_data[0] = config_register.prior_en;
        REGISTER_STATUS: read_data[2:0] = {status_core_reset, status_start_pending, status_busy};
        REGISTER_IRQ_STATUS: read_data[1:0] = status_irq_pending;
        REGISTER_IRQ_ENABLE: read_data[1:0] = irq_enable_register;
        REGISTER_GEOMETRY: begin
          read_data[4:0] = config_register.width_words;
          read_data[15:8] = config_register.height_rows;
        end
        REGISTER_COVER_THRESHOLD: read_data[SUM_BITS-1:0] = config_register.cover_threshold;
        REGISTER_UNCOVER_THRESHOLD: read_data[SUM_BITS-1:0] = config_register.uncover_threshold;
        REGISTER_CONF_MIN: read_data[5:0] = config_register.conf_min;
        REGISTER_FLIP_LIMIT: read_data[1:0] = config_register.flip_limit;
        REGISTER_FRAME_COUNT: read_data[15:0] = status_frame_count;
        REGISTER_COVERED_COUNT: read_data[17:0] = status_covered_count;
        REGISTER_UNCOVERED_COUNT: read_data[17:0] = status_uncovered_count;
        default: ;
      endcase
    end
  end

  assign ahb_hrdata = read_data;

endmodule
