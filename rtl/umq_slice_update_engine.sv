module umq_slice_update_engine
  import umq_pkg::*;
#(
  parameter  int SLOTS      = 512,
  localparam int HALF       = SLOTS / 2,
  localparam int SLOT_BITS  = $clog2(SLOTS),
  localparam int INDEX_BITS = SLOT_BITS - 1
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   abort,

  input  logic                   removal_push,
  input  logic [INDEX_BITS-1:0]     removal_index,
  input  logic                   removal_source,
  input  logic                   removal_tag,
  input  logic [ROW_W-1:0]       removal_source_row,
  input  logic [ROW_W-1:0]       removal_tag_row,

  input  logic                   insert_offer,
  input  logic [2:0]             insert_entry,
  input  logic [INDEX_BITS-1:0]     insert_index,
  input  logic [ROW_W-1:0]       insert_source_row,
  input  logic [ROW_W-1:0]       insert_tag_row,
  input  logic [QUEUE_DEPTH-1:0] insert_cancel,
  output logic                   insert_take,
  output logic                   insert_done,
  output logic [2:0]             done_entry,

  output logic                   request,
  output logic                   request_source,
  output logic                   request_tag,
  output logic                   request_write,
  output logic [ROW_W-1:0]       source_row,
  output logic [ROW_W-1:0]       tag_row,
  input  logic                   grant,
  input  logic [HALF-1:0]        source_read_data,
  input  logic [HALF-1:0]        tag_read_data,
  output logic [HALF-1:0]        source_write_data,
  output logic [HALF-1:0]        tag_write_data,

  input  logic                   writeback,
  input  logic                   writeback_source,
  input  logic                   writeback_tag,
  input  logic [ROW_W-1:0]       writeback_source_row,
  input  logic [ROW_W-1:0]       writeback_tag_row,
  input  logic [HALF-1:0]        writeback_source_data,
  input  logic [HALF-1:0]        writeback_tag_data,

  output logic                   write_valid,
  output logic                   write_set,
  output logic [HALF-1:0]        index_onehot
);

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_READ,
    ENGINE_LOAD,
    ENGINE_WRITE
  } engine_state_t;

  engine_state_t state;

  logic               op_insert;
  logic [2:0]         op_entry;
  logic [INDEX_BITS-1:0] op_index;
  logic               op_source;
  logic               op_tag;
  logic [HALF-1:0]    source_buffer;
  logic [HALF-1:0]    tag_buffer;

  // removal fifo, two deep
  logic [1:0]         fifo_valid;
  logic [1:0][INDEX_BITS-1:0] fifo_index;
  logic               fifo_source [2];
  logic               fifo_tag [2];
  logic [1:0][ROW_W-1:0]   fifo_source_row;
  logic [1:0][ROW_W-1:0]   fifo_tag_row;

  logic cancelled;
  logic finishing;
  logic free;
  logic take_removal;
  logic source_snoop;
  logic tag_snoop;

  assign cancelled = op_insert & insert_cancel[op_entry] & (state != ENGINE_IDLE);

  // request
  assign request        = (state == ENGINE_READ || state == ENGINE_WRITE) & ~cancelled;
  assign request_source = op_source;
  assign request_tag    = op_tag;
  assign request_write  = (state == ENGINE_WRITE);

  assign finishing    = grant & (state == ENGINE_WRITE);
  assign free         = (state == ENGINE_IDLE) | finishing | cancelled;
  assign take_removal = free & fifo_valid[0];
  assign insert_take  = free & ~fifo_valid[0] & insert_offer;

  assign insert_done = finishing & op_insert;
  assign done_entry  = op_entry;

  // write data
  umq_slice_decoder #(.WIDTH(HALF)) u_index (
    .enable (1'b1),
    .index  (op_index),
    .onehot (index_onehot)
  );

  assign source_write_data = op_insert ? (source_buffer | index_onehot) : (source_buffer & ~index_onehot);
  assign tag_write_data    = op_insert ? (tag_buffer | index_onehot) : (tag_buffer & ~index_onehot);

  assign write_valid = finishing;
  assign write_set   = op_insert;

  // state and op
  always_ff @(posedge clk) begin
    if (!reset_n || abort) begin
      state <= ENGINE_IDLE;
    end else if (take_removal || insert_take) begin
      state <= ENGINE_READ;
    end else if (free) begin
      state <= ENGINE_IDLE;
    end else if (state == ENGINE_READ && grant) begin
      state <= ENGINE_LOAD;
    end else if (state == ENGINE_LOAD) begin
      state <= ENGINE_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (take_removal) begin
      op_insert  <= 1'b0;
      op_entry   <= '0;
      op_index   <= fifo_index[0];
      op_source  <= fifo_source[0];
      op_tag     <= fifo_tag[0];
      source_row <= fifo_source_row[0];
      tag_row    <= fifo_tag_row[0];
    end else if (insert_take) begin
      op_insert  <= 1'b1;
      op_entry   <= insert_entry;
      op_index   <= insert_index;
      op_source  <= 1'b1;
      op_tag     <= 1'b1;
      source_row <= insert_source_row;
      tag_row    <= insert_tag_row;
    end
  end

  // row buffers follow every write-back to their row
  assign source_snoop = writeback & writeback_source & op_source & (writeback_source_row == source_row);
  assign tag_snoop    = writeback & writeback_tag & op_tag & (writeback_tag_row == tag_row);

  always_ff @(posedge clk) begin
    if (state == ENGINE_LOAD) begin
      source_buffer <= source_snoop ? writeback_source_data : source_read_data;
      tag_buffer    <= tag_snoop ? writeback_tag_data : tag_read_data;
    end else begin
      if (source_snoop) source_buffer <= writeback_source_data;
      if (tag_snoop) tag_buffer <= writeback_tag_data;
    end
  end

  // removal fifo
  always_ff @(posedge clk) begin
    if (!reset_n || abort) begin
      fifo_valid <= '0;
    end else begin
      case ({removal_push, take_removal})
        2'b10: if (fifo_valid[0]) fifo_valid[1] <= 1'b1; else fifo_valid[0] <= 1'b1;
        2'b01: fifo_valid <= {1'b0, fifo_valid[1]};
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take_removal) begin
      fifo_index[0]      <= fifo_index[1];
      fifo_source[0]     <= fifo_source[1];
      fifo_tag[0]        <= fifo_tag[1];
      fifo_source_row[0] <= fifo_source_row[1];
      fifo_tag_row[0]    <= fifo_tag_row[1];
    end
    if (removal_push) begin
      if (!fifo_valid[0] || (take_removal && !fifo_valid[1])) begin
        fifo_index[0]      <= removal_index;
        fifo_source[0]     <= removal_source;
        fifo_tag[0]        <= removal_tag;
        fifo_source_row[0] <= removal_source_row;
        fifo_tag_row[0]    <= removal_tag_row;
      end else begin
        fifo_index[1]      <= removal_index;
        fifo_source[1]     <= removal_source;
        fifo_tag[1]        <= removal_tag;
        fifo_source_row[1] <= removal_source_row;
        fifo_tag_row[1]    <= removal_tag_row;
      end
    end
  end

  // gate-level runs start every flop at random, reset_n included, so the checks wait until
  // reset_n has been low at two edges in a row, after which it follows the real reset
  bit reset_low = 1'b0;
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    reset_low <= !reset_n;
    if (!reset_n && reset_low) checks_on <= 1'b1;
  end

  // checks
  always @(posedge clk) begin
    if (reset_n && checks_on && !abort) begin
      assert (!(removal_push && fifo_valid[1] && !take_removal))
        else $error("removal fifo overflow");
    end
  end

endmodule
