module berwick_attn (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         fill_valid,
  input  logic         fill_last,
  input  logic [511:0] fill_data,
  output logic         fill_credit,
  input  logic         query_valid,
  input  logic         query_last,
  input  logic [255:0] query_data,
  output logic         query_ready,
  output logic         result_valid,
  output logic         result_last,
  output logic [255:0] result_data,
  input  logic         result_ready,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // park gate at the root of core_clk
  logic engine_clk;
  logic park_open;

  clock_gate u_park_gate (
    .clk         (core_clk),
    .enable      (park_open),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // park disable, ahead of the gate
  logic park_disable;
  logic park_disable_synchronized;

  sync_2ff u_park_disable_sync (
    .clk (core_clk),
    .d   (park_disable),
    .q   (park_disable_synchronized)
  );

  // core reset pipeline
  logic reset_wake;
  logic reset_synchronized;
  logic reset_source;
  logic reset_delay;
  logic reset_fill;
  logic reset_query;
  logic reset_sequence;
  logic reset_combine;
  logic south_partition_reset;
  logic north_partition_reset;

  reset_sync u_core_reset_sync (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (reset_synchronized)
  );

  // The gate opens on a synchronized copy, because the synchronizer's output
  // asserts at any time and could glitch the gate's latch.
  sync_2ff u_core_reset_wake (
    .clk (core_clk),
    .d   (reset_synchronized),
    .q   (reset_wake)
  );

  // the top leaves reset on the same edge as the partitions' input registers, from one copy per group
  always_ff @(posedge engine_clk) begin
    reset_source <= reset_synchronized;
    reset_delay <= reset_source;
    reset_fill <= reset_delay;
    reset_query <= reset_delay;
    reset_sequence <= reset_delay;
    reset_combine <= reset_delay;
  end

  // bus registers and crossings
  logic        core_reset_hclk;
  logic        length_request;
  logic [15:0] length_data;
  logic        length_acknowledge;
  logic        status_request;
  logic        status_acknowledge;
  logic        snapshot_busy;
  logic        snapshot_parked;
  logic [31:0] snapshot_steps;
  logic [31:0] snapshot_beats;
  logic [31:0] snapshot_errors;

  reset_sync u_core_reset_hclk (
    .clk     (hclk),
    .reset_n (core_rst_n),
    .reset   (core_reset_hclk)
  );

  ahb_registers u_registers (
    .hclk               (hclk),
    .hresetn            (ahb_hresetn),
    .scan_en            (scan_en),
    .hsel               (ahb_hsel),
    .haddr              (ahb_haddr),
    .htrans             (ahb_htrans),
    .hwrite             (ahb_hwrite),
    .hsize              (ahb_hsize),
    .hwdata             (ahb_hwdata),
    .hready             (ahb_hready),
    .hreadyout          (ahb_hreadyout),
    .hresp              (ahb_hresp),
    .hrdata             (ahb_hrdata),
    .core_reset         (core_reset_hclk),
    .length_request     (length_request),
    .length_data        (length_data),
    .length_acknowledge (length_acknowledge),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .snapshot_busy      (snapshot_busy),
    .snapshot_parked    (snapshot_parked),
    .snapshot_steps     (snapshot_steps),
    .snapshot_beats     (snapshot_beats),
    .snapshot_errors    (snapshot_errors),
    .park_disable       (park_disable)
  );

  logic        pending_valid;
  logic [15:0] pending_length;
  logic        pending_take;
  logic        length_wake;
  logic        length_quiet;

  length_receiver u_length_receiver (
    .clk                (engine_clk),
    .free_clk           (core_clk),
    .reset              (reset_fill),
    .length_request     (length_request),
    .length_data        (length_data),
    .length_acknowledge (length_acknowledge),
    .pending_valid      (pending_valid),
    .pending_length     (pending_length),
    .pending_take       (pending_take),
    .request            (length_wake),
    .quiet              (length_quiet)
  );

  logic        busy;
  logic        parked;
  logic [31:0] steps;
  logic [31:0] beats;
  logic [15:0] fill_last_errors;
  logic [15:0] query_last_errors;
  logic        engine_quiet;
  logic        status_settled;
  logic        result_empty;

  // a step stays busy, and the engine awake, until its last result beat is taken
  status_sender u_status_sender (
    .clk                (engine_clk),
    .free_clk           (core_clk),
    .reset              (reset_sequence),
    .scan_en            (scan_en),
    .busy               (busy || !result_empty),
    .parked             (parked),
    .quiet              (engine_quiet),
    .steps              (steps),
    .beats              (beats),
    .errors             ({query_last_errors, fill_last_errors}),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .settled            (status_settled),
    .snapshot_busy      (snapshot_busy),
    .snapshot_parked    (snapshot_parked),
    .snapshot_steps     (snapshot_steps),
    .snapshot_beats     (snapshot_beats),
    .snapshot_errors    (snapshot_errors)
  );

  // fill
  logic         credit;
  logic [3:0]   beat_valid;
  logic [1:0]   beat_kind;
  logic         beat_buffer;
  logic [6:0]   beat_index;
  logic [511:0] beat_data;
  logic         round_ready;
  logic         round_last;
  logic [3:0]   round_tiles;
  logic [3:0]   round_buffers;
  logic [31:0]  round_counts;
  logic         round_take;
  logic         release_valid;
  logic [3:0]   release_tiles;
  logic [3:0]   release_buffers;
  logic         fill_seen;
  logic         fill_quiet;

  fill_tracker u_fill_tracker (
    .clk             (engine_clk),
    .free_clk        (core_clk),
    .reset           (reset_fill),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .credit          (credit),
    .beat_valid      (beat_valid),
    .beat_kind       (beat_kind),
    .beat_buffer     (beat_buffer),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .pending_valid   (pending_valid),
    .pending_length  (pending_length),
    .pending_take    (pending_take),
    .round_ready     (round_ready),
    .round_last      (round_last),
    .round_tiles     (round_tiles),
    .round_buffers   (round_buffers),
    .round_counts    (round_counts),
    .round_take      (round_take),
    .release_valid   (release_valid),
    .release_tiles   (release_tiles),
    .release_buffers (release_buffers),
    .beat_seen       (fill_seen),
    .quiet           (fill_quiet),
    .beats           (beats),
    .last_errors     (fill_last_errors)
  );

  assign fill_credit = credit && !reset_synchronized;

  logic [1:0]   south_fill_valid;
  logic [1:0]   south_fill_kind;
  logic         south_fill_buffer;
  logic [6:0]   south_fill_index;
  logic [511:0] south_fill_data;

  fill_station u_south_fill (
    .clk       (engine_clk),
    .reset     (reset_fill),
    .scan_en   (scan_en),
    .valid_in  ({beat_valid[2], beat_valid[0]}),
    .kind_in   (beat_kind),
    .buffer_in (beat_buffer),
    .index_in  (beat_index),
    .data_in   (beat_data),
    .valid     (south_fill_valid),
    .kind      (south_fill_kind),
    .buffer    (south_fill_buffer),
    .index     (south_fill_index),
    .data      (south_fill_data)
  );

  logic [1:0]   north_fill_valid;
  logic [1:0]   north_fill_kind;
  logic         north_fill_buffer;
  logic [6:0]   north_fill_index;
  logic [511:0] north_fill_data;

  fill_station u_north_fill (
    .clk       (engine_clk),
    .reset     (reset_fill),
    .scan_en   (scan_en),
    .valid_in  ({beat_valid[3], beat_valid[1]}),
    .kind_in   (beat_kind),
    .buffer_in (beat_buffer),
    .index_in  (beat_index),
    .data_in   (beat_data),
    .valid     (north_fill_valid),
    .kind      (north_fill_kind),
    .buffer    (north_fill_buffer),
    .index     (north_fill_index),
    .data      (north_fill_data)
  );

  // query load, quantization and the query buffer
  logic         query_ready_register;
  logic         quantize_start;
  logic         quantize_done;
  logic         quantize_busy;
  logic         group_ready;
  logic         group_take;
  logic         group_release;
  logic         load_write;
  logic [5:0]   load_address;
  logic [255:0] load_data;
  logic [63:0]  exponents;
  logic [119:0] sums;
  logic         query_seen;
  logic         quantize_enable;
  logic         quantize_write;
  logic [5:0]   quantize_address;
  logic [255:0] codes;
  logic         word_read;
  logic [5:0]   word_address;
  logic         buffer_enable;
  logic         buffer_write;
  logic [5:0]   buffer_address;
  logic [255:0] buffer_wdata;
  logic [255:0] buffer_rdata;

  query_loader u_query_loader (
    .clk            (engine_clk),
    .free_clk       (core_clk),
    .reset          (reset_query),
    .scan_en        (scan_en),
    .query_valid    (query_valid),
    .query_last     (query_last),
    .query_data     (query_data),
    .ready          (query_ready_register),
    .quantize_start (quantize_start),
    .quantize_done  (quantize_done),
    .group_ready    (group_ready),
    .group_take     (group_take),
    .group_release  (group_release),
    .write_enable   (load_write),
    .write_address  (load_address),
    .write_data     (load_data),
    .exponents      (exponents),
    .beat_seen      (query_seen),
    .last_errors    (query_last_errors)
  );

  // The query group state is always on but leaves reset with the gated
  // pipeline. A reset that wakes a parked engine reaches that pipeline three
  // edges late, so its copy holds the port low until the state is reset too.
  assign query_ready = query_ready_register && !reset_synchronized && !reset_query;

  query_quantizer u_query_quantizer (
    .clk            (engine_clk),
    .reset          (reset_query),
    .scan_en        (scan_en),
    .start          (quantize_start),
    .exponents      (exponents),
    .read_data      (buffer_rdata),
    .buffer_enable  (quantize_enable),
    .buffer_write   (quantize_write),
    .buffer_address (quantize_address),
    .codes          (codes),
    .busy           (quantize_busy),
    .done           (quantize_done),
    .sums           (sums)
  );

  // the loader, the quantizer and the query words use the buffer in turn
  assign buffer_enable = quantize_enable || load_write || word_read;
  assign buffer_write = quantize_enable ? quantize_write : load_write;
  assign buffer_address = quantize_enable ? quantize_address : (load_write ? load_address : word_address);
  assign buffer_wdata = quantize_enable ? codes : load_data;

  sram_64x256 u_query_buffer (
    .clk   (engine_clk),
    .ce    (buffer_enable),
    .we    (buffer_write),
    .addr  (buffer_address),
    .wdata (buffer_wdata),
    .rdata (buffer_rdata)
  );

  logic       word_valid;
  logic [2:0] word_head;
  logic [1:0] word_index;

  logic         south_query_valid;
  logic         south_query_bank;
  logic [1:0]   south_query_word;
  logic [255:0] south_query_data;
  logic [7:0]   south_query_exponent;
  logic [14:0]  south_query_sum;

  query_station u_south_query (
    .clk         (engine_clk),
    .reset       (reset_query),
    .scan_en     (scan_en),
    .valid_in    (word_valid),
    .bank_in     (word_head[0]),
    .word_in     (word_index),
    .data_in     (buffer_rdata),
    .exponent_in (exponents[8*word_head +: 8]),
    .sum_in      (sums[15*word_head +: 15]),
    .valid       (south_query_valid),
    .bank        (south_query_bank),
    .word        (south_query_word),
    .data        (south_query_data),
    .exponent    (south_query_exponent),
    .sum         (south_query_sum)
  );

  logic         north_query_valid;
  logic         north_query_bank;
  logic [1:0]   north_query_word;
  logic [255:0] north_query_data;
  logic [7:0]   north_query_exponent;
  logic [14:0]  north_query_sum;

  query_station u_north_query (
    .clk         (engine_clk),
    .reset       (reset_query),
    .scan_en     (scan_en),
    .valid_in    (word_valid),
    .bank_in     (word_head[0]),
    .word_in     (word_index),
    .data_in     (buffer_rdata),
    .exponent_in (exponents[8*word_head +: 8]),
    .sum_in      (sums[15*word_head +: 15]),
    .valid       (north_query_valid),
    .bank        (north_query_bank),
    .word        (north_query_word),
    .data        (north_query_data),
    .exponent    (north_query_exponent),
    .sum         (north_query_sum)
  );

  // step sequencer and commands
  logic [3:0]   partition_valid;
  logic [511:0] partition_data;
  logic [3:0]   partition_tick;
  logic [3:0]   tick;
  logic         command_valid;
  logic [2:0]   command_op;
  logic         qk_enable;
  logic [2:0]   qk_head;
  logic         pv_enable;
  logic [2:0]   pv_head;
  logic [5:0]   command_index;
  logic [3:0]   qk_buffers;
  logic [31:0]  qk_counts;
  logic [3:0]   pv_buffers;
  logic [31:0]  pv_counts;
  logic [127:0] factors;
  logic         stats_issue;
  logic         read_issue;
  logic [5:0]   read_index;
  logic [127:0] read_factors;
  logic         readout_done;

  step_sequencer u_step_sequencer (
    .clk             (engine_clk),
    .reset           (reset_sequence),
    .scan_en         (scan_en),
    .group_ready     (group_ready),
    .group_take      (group_take),
    .group_release   (group_release),
    .word_read       (word_read),
    .word_address    (word_address),
    .word_valid      (word_valid),
    .word_head       (word_head),
    .word_index      (word_index),
    .round_ready     (round_ready),
    .round_last      (round_last),
    .round_tiles     (round_tiles),
    .round_buffers   (round_buffers),
    .round_counts    (round_counts),
    .round_take      (round_take),
    .release_valid   (release_valid),
    .release_tiles   (release_tiles),
    .release_buffers (release_buffers),
    .tick            (tick),
    .command_valid   (command_valid),
    .command_op      (command_op),
    .qk_enable       (qk_enable),
    .qk_head         (qk_head),
    .pv_enable       (pv_enable),
    .pv_head         (pv_head),
    .command_index   (command_index),
    .qk_buffers      (qk_buffers),
    .qk_counts       (qk_counts),
    .pv_buffers      (pv_buffers),
    .pv_counts       (pv_counts),
    .factors         (factors),
    .stats_issue     (stats_issue),
    .read_issue      (read_issue),
    .read_index      (read_index),
    .read_factors    (read_factors),
    .readout_done    (readout_done),
    .activity        (fill_seen || query_seen || quantize_busy || !result_empty),
    .park_disable    (park_disable_synchronized),
    .busy            (busy),
    .parked          (parked)
  );

  logic [1:0]  south_command_valid;
  logic [5:0]  south_command_op;
  logic [1:0]  south_qk_enable;
  logic [5:0]  south_qk_head;
  logic [1:0]  south_pv_enable;
  logic [5:0]  south_pv_head;
  logic [11:0] south_command_index;
  logic [1:0]  south_qk_buffer;
  logic [15:0] south_qk_count;
  logic [1:0]  south_pv_buffer;
  logic [15:0] south_pv_count;
  logic [63:0] south_factor;

  command_station u_south_command (
    .clk             (engine_clk),
    .reset           (reset_sequence),
    .scan_en         (scan_en),
    .reset_in        (reset_source),
    .valid_in        (command_valid),
    .op_in           (command_op),
    .qk_enable_in    (qk_enable),
    .qk_head_in      (qk_head),
    .pv_enable_in    (pv_enable),
    .pv_head_in      (pv_head),
    .index_in        (command_index),
    .qk_buffer_in    ({qk_buffers[2], qk_buffers[0]}),
    .qk_count_in     ({qk_counts[8*2 +: 8], qk_counts[8*0 +: 8]}),
    .pv_buffer_in    ({pv_buffers[2], pv_buffers[0]}),
    .pv_count_in     ({pv_counts[8*2 +: 8], pv_counts[8*0 +: 8]}),
    .factor_in       ({factors[32*2 +: 32], factors[32*0 +: 32]}),
    .partition_reset (south_partition_reset),
    .valid           (south_command_valid),
    .op              (south_command_op),
    .qk_enable       (south_qk_enable),
    .qk_head         (south_qk_head),
    .pv_enable       (south_pv_enable),
    .pv_head         (south_pv_head),
    .index           (south_command_index),
    .qk_buffer       (south_qk_buffer),
    .qk_count        (south_qk_count),
    .pv_buffer       (south_pv_buffer),
    .pv_count        (south_pv_count),
    .factor          (south_factor)
  );

  logic [1:0]  north_command_valid;
  logic [5:0]  north_command_op;
  logic [1:0]  north_qk_enable;
  logic [5:0]  north_qk_head;
  logic [1:0]  north_pv_enable;
  logic [5:0]  north_pv_head;
  logic [11:0] north_command_index;
  logic [1:0]  north_qk_buffer;
  logic [15:0] north_qk_count;
  logic [1:0]  north_pv_buffer;
  logic [15:0] north_pv_count;
  logic [63:0] north_factor;

  command_station u_north_command (
    .clk             (engine_clk),
    .reset           (reset_sequence),
    .scan_en         (scan_en),
    .reset_in        (reset_source),
    .valid_in        (command_valid),
    .op_in           (command_op),
    .qk_enable_in    (qk_enable),
    .qk_head_in      (qk_head),
    .pv_enable_in    (pv_enable),
    .pv_head_in      (pv_head),
    .index_in        (command_index),
    .qk_buffer_in    ({qk_buffers[3], qk_buffers[1]}),
    .qk_count_in     ({qk_counts[8*3 +: 8], qk_counts[8*1 +: 8]}),
    .pv_buffer_in    ({pv_buffers[3], pv_buffers[1]}),
    .pv_count_in     ({pv_counts[8*3 +: 8], pv_counts[8*1 +: 8]}),
    .factor_in       ({factors[32*3 +: 32], factors[32*1 +: 32]}),
    .partition_reset (north_partition_reset),
    .valid           (north_command_valid),
    .op              (north_command_op),
    .qk_enable       (north_qk_enable),
    .qk_head         (north_qk_head),
    .pv_enable       (north_pv_enable),
    .pv_head         (north_pv_head),
    .index           (north_command_index),
    .qk_buffer       (north_qk_buffer),
    .qk_count        (north_qk_count),
    .pv_buffer       (north_pv_buffer),
    .pv_count        (north_pv_count),
    .factor          (north_factor)
  );

  // partial results
  logic [1:0]   south_partial_valid;
  logic [1:0]   south_partial_tick;
  logic [255:0] south_partial_data;

  result_station u_south_result (
    .clk      (engine_clk),
    .reset    (reset_combine),
    .scan_en  (scan_en),
    .valid_in ({partition_valid[2], partition_valid[0]}),
    .tick_in  ({partition_tick[2], partition_tick[0]}),
    .data_in  ({partition_data[128*2 +: 128], partition_data[128*0 +: 128]}),
    .valid    (south_partial_valid),
    .tick     (south_partial_tick),
    .data     (south_partial_data)
  );

  logic [1:0]   north_partial_valid;
  logic [1:0]   north_partial_tick;
  logic [255:0] north_partial_data;

  result_station u_north_result (
    .clk      (engine_clk),
    .reset    (reset_combine),
    .scan_en  (scan_en),
    .valid_in ({partition_valid[3], partition_valid[1]}),
    .tick_in  ({partition_tick[3], partition_tick[1]}),
    .data_in  ({partition_data[128*3 +: 128], partition_data[128*1 +: 128]}),
    .valid    (north_partial_valid),
    .tick     (north_partial_tick),
    .data     (north_partial_data)
  );

  assign tick = {north_partial_tick[1], south_partial_tick[1], north_partial_tick[0], south_partial_tick[0]};

  // combine and results
  logic         read_space;
  logic         push;
  logic [255:0] push_data;
  logic         push_last;
  logic         result_valid_register;
  logic         result_pop;

  combine_unit u_combine (
    .clk           (engine_clk),
    .reset         (reset_combine),
    .scan_en       (scan_en),
    .partial_valid ({north_partial_valid[1], south_partial_valid[1], north_partial_valid[0], south_partial_valid[0]}),
    .partial_data  ({north_partial_data[255:128], south_partial_data[255:128], north_partial_data[127:0], south_partial_data[127:0]}),
    .stats_issue   (stats_issue),
    .read_space    (read_space),
    .read_issue    (read_issue),
    .read_index    (read_index),
    .read_factors  (read_factors),
    .push          (push),
    .push_data     (push_data),
    .push_last     (push_last),
    .readout_done  (readout_done)
  );

  result_fifo u_result_fifo (
    .clk          (engine_clk),
    .reset        (reset_combine),
    .scan_en      (scan_en),
    .reserve      (read_issue),
    .space        (read_space),
    .push         (push),
    .push_data    (push_data),
    .push_last    (push_last),
    .valid        (result_valid_register),
    .last         (result_last),
    .data         (result_data),
    .pop          (result_pop),
    .result_ready (result_ready),
    .steps        (steps),
    .empty        (result_empty)
  );

  assign result_valid = result_valid_register && !reset_synchronized;
  assign result_pop = result_valid && result_ready;

  // parking
  assign engine_quiet = parked
    && !busy
    && !fill_seen
    && !query_seen
    && !quantize_busy
    && !command_valid
    && south_fill_valid == 2'd0
    && north_fill_valid == 2'd0
    && !south_query_valid
    && !north_query_valid
    && south_command_valid == 2'd0
    && north_command_valid == 2'd0
    && south_partial_valid == 2'd0
    && north_partial_valid == 2'd0
    && result_empty
    && fill_quiet
    && length_quiet;

  park_controller u_park_controller (
    .clk         (core_clk),
    .reset       (reset_wake),
    .fill_wake   (fill_seen),
    .query_wake  (query_seen),
    .length_wake (length_wake),
    .idle        (engine_quiet && status_settled),
    .hold_open   (park_disable_synchronized),
    .park_open   (park_open)
  );

  // partitions
  attn_part u_part0 (
    .core_clk     (engine_clk),
    .core_rst     (south_partition_reset),
    .fill_valid   (south_fill_valid[0]),
    .fill_kind    (south_fill_kind),
    .fill_buf     (south_fill_buffer),
    .fill_index   (south_fill_index),
    .fill_data    (south_fill_data),
    .qry_valid    (south_query_valid),
    .qry_bank     (south_query_bank),
    .qry_word     (south_query_word),
    .qry_data     (south_query_data),
    .qry_exp      (south_query_exponent),
    .qry_sum      (south_query_sum),
    .cmd_valid    (south_command_valid[0]),
    .cmd_op       (south_command_op[3*0 +: 3]),
    .cmd_qk_en    (south_qk_enable[0]),
    .cmd_qk_buf   (south_qk_buffer[0]),
    .cmd_qk_head  (south_qk_head[3*0 +: 3]),
    .cmd_qk_count (south_qk_count[8*0 +: 8]),
    .cmd_pv_en    (south_pv_enable[0]),
    .cmd_pv_buf   (south_pv_buffer[0]),
    .cmd_pv_head  (south_pv_head[3*0 +: 3]),
    .cmd_pv_count (south_pv_count[8*0 +: 8]),
    .cmd_index    (south_command_index[6*0 +: 6]),
    .cmd_factor   (south_factor[32*0 +: 32]),
    .prt_valid    (partition_valid[0]),
    .prt_data     (partition_data[128*0 +: 128]),
    .prt_tick     (partition_tick[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*0 +: 4]),
    .scan_out     (scan_out[4*0 +: 4])
  );

  attn_part u_part1 (
    .core_clk     (engine_clk),
    .core_rst     (north_partition_reset),
    .fill_valid   (north_fill_valid[0]),
    .fill_kind    (north_fill_kind),
    .fill_buf     (north_fill_buffer),
    .fill_index   (north_fill_index),
    .fill_data    (north_fill_data),
    .qry_valid    (north_query_valid),
    .qry_bank     (north_query_bank),
    .qry_word     (north_query_word),
    .qry_data     (north_query_data),
    .qry_exp      (north_query_exponent),
    .qry_sum      (north_query_sum),
    .cmd_valid    (north_command_valid[0]),
    .cmd_op       (north_command_op[3*0 +: 3]),
    .cmd_qk_en    (north_qk_enable[0]),
    .cmd_qk_buf   (north_qk_buffer[0]),
    .cmd_qk_head  (north_qk_head[3*0 +: 3]),
    .cmd_qk_count (north_qk_count[8*0 +: 8]),
    .cmd_pv_en    (north_pv_enable[0]),
    .cmd_pv_buf   (north_pv_buffer[0]),
    .cmd_pv_head  (north_pv_head[3*0 +: 3]),
    .cmd_pv_count (north_pv_count[8*0 +: 8]),
    .cmd_index    (north_command_index[6*0 +: 6]),
    .cmd_factor   (north_factor[32*0 +: 32]),
    .prt_valid    (partition_valid[1]),
    .prt_data     (partition_data[128*1 +: 128]),
    .prt_tick     (partition_tick[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*1 +: 4]),
    .scan_out     (scan_out[4*1 +: 4])
  );

  attn_part u_part2 (
    .core_clk     (engine_clk),
    .core_rst     (south_partition_reset),
    .fill_valid   (south_fill_valid[1]),
    .fill_kind    (south_fill_kind),
    .fill_buf     (south_fill_buffer),
    .fill_index   (south_fill_index),
    .fill_data    (south_fill_data),
    .qry_valid    (south_query_valid),
    .qry_bank     (south_query_bank),
    .qry_word     (south_query_word),
    .qry_data     (south_query_data),
    .qry_exp      (south_query_exponent),
    .qry_sum      (south_query_sum),
    .cmd_valid    (south_command_valid[1]),
    .cmd_op       (south_command_op[3*1 +: 3]),
    .cmd_qk_en    (south_qk_enable[1]),
    .cmd_qk_buf   (south_qk_buffer[1]),
    .cmd_qk_head  (south_qk_head[3*1 +: 3]),
    .cmd_qk_count (south_qk_count[8*1 +: 8]),
    .cmd_pv_en    (south_pv_enable[1]),
    .cmd_pv_buf   (south_pv_buffer[1]),
    .cmd_pv_head  (south_pv_head[3*1 +: 3]),
    .cmd_pv_count (south_pv_count[8*1 +: 8]),
    .cmd_index    (south_command_index[6*1 +: 6]),
    .cmd_factor   (south_factor[32*1 +: 32]),
    .prt_valid    (partition_valid[2]),
    .prt_data     (partition_data[128*2 +: 128]),
    .prt_tick     (partition_tick[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*2 +: 4]),
    .scan_out     (scan_out[4*2 +: 4])
  );

  attn_part u_part3 (
    .core_clk     (engine_clk),
    .core_rst     (north_partition_reset),
    .fill_valid   (north_fill_valid[1]),
    .fill_kind    (north_fill_kind),
    .fill_buf     (north_fill_buffer),
    .fill_index   (north_fill_index),
    .fill_data    (north_fill_data),
    .qry_valid    (north_query_valid),
    .qry_bank     (north_query_bank),
    .qry_word     (north_query_word),
    .qry_data     (north_query_data),
    .qry_exp      (north_query_exponent),
    .qry_sum      (north_query_sum),
    .cmd_valid    (north_command_valid[1]),
    .cmd_op       (north_command_op[3*1 +: 3]),
    .cmd_qk_en    (north_qk_enable[1]),
    .cmd_qk_buf   (north_qk_buffer[1]),
    .cmd_qk_head  (north_qk_head[3*1 +: 3]),
    .cmd_qk_count (north_qk_count[8*1 +: 8]),
    .cmd_pv_en    (north_pv_enable[1]),
    .cmd_pv_buf   (north_pv_buffer[1]),
    .cmd_pv_head  (north_pv_head[3*1 +: 3]),
    .cmd_pv_count (north_pv_count[8*1 +: 8]),
    .cmd_index    (north_command_index[6*1 +: 6]),
    .cmd_factor   (north_factor[32*1 +: 32]),
    .prt_valid    (partition_valid[3]),
    .prt_data     (partition_data[128*3 +: 128]),
    .prt_tick     (partition_tick[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*3 +: 4]),
    .scan_out     (scan_out[4*3 +: 4])
  );

  // the top's own chains are stitched in layout
  assign scan_out[19:16] = 4'd0;

endmodule
