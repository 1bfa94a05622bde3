// Lane partition: capture, alignment and correction of one ADC link.
module tsb_lane #(
    parameter DESKEW_DEPTH = 40
) (
    // link
    input         rx_clk,
    input         rx_rst_n,
    input  [23:0] rx_data,
    input         rx_frame,

    // core
    input         core_clk,
    input         core_rst_n,

    // configuration bus
    input         cfg_valid,
    input         cfg_write,
    input   [7:0] cfg_addr,
    input  [31:0] cfg_wdata,
    output [31:0] cfg_rdata,
    output        cfg_rvalid,

    // samples
    output [47:0] sample_data,
    output [15:0] sample_level,
    output        sample_valid,

    // scan
    input         scan_en,
    input   [4:0] scan_in,
    output  [4:0] scan_out
);

    // capture
    wire  [24:0] rise;
    wire  [24:0] fall;

    // elastic buffer
    wire  [49:0] word;
    wire         word_valid;
    wire         running;
    wire         overflow;
    wire         underflow;
    wire         restart;

    // alignment
    wire  [47:0] aligned_data;
    wire         aligned_valid;
    wire         aligned_mark;
    wire  [74:0] slip;
    wire         phase;
    wire         check;
    wire         train_start;
    wire         alignment_written;
    wire  [23:0] count_clear;
    wire         searching;
    wire         result_write;
    wire  [74:0] result_slip;
    wire         result_phase;
    wire         result_nolock;
    wire         settling;
    wire         frame_error;
    wire [383:0] error_count;

    // deskew
    wire  [47:0] delayed_data;
    wire         delayed_valid;
    wire   [5:0] deskew;
    wire         hold;
    wire   [8:0] mark_value;

    // correction and compares
    wire  [47:0] corrected_data;
    wire         corrected_valid;
    wire  [15:0] gain;
    wire  [12:0] offset;
    wire  [47:0] threshold;
    wire   [3:0] sense;

    // RESET TREE

    // core_rst_n has its port register, then one reset register a unit.
    reg core_reset_n;
    reg rst_elastic;
    reg rst_align;
    reg rst_deskew;
    reg rst_datapath;
    reg rst_config;

    always @(posedge core_clk) begin
        core_reset_n <= core_rst_n;
    end

    always @(posedge core_clk) begin
        rst_elastic <= ~core_reset_n;
        rst_align <= ~core_reset_n;
        rst_deskew <= ~core_reset_n;
        rst_datapath <= ~core_reset_n;
        rst_config <= ~core_reset_n;
    end

    // UNITS

    lane_capture u_capture (
        .rx_clk   (rx_clk),
        .rx_data  (rx_data),
        .rx_frame (rx_frame),
        .rise     (rise),
        .fall     (fall)
    );

    lane_elastic u_elastic (
        .rx_clk     (rx_clk),
        .rx_rst_n   (rx_rst_n),
        .rise       (rise),
        .fall       (fall),
        .core_clk   (core_clk),
        .rst        (rst_elastic),
        .word       (word),
        .word_valid (word_valid),
        .running    (running),
        .overflow   (overflow),
        .underflow  (underflow),
        .restart    (restart)
    );

    lane_align u_align (
        .clk               (core_clk),
        .rst               (rst_align),
        .word              (word),
        .word_valid        (word_valid),
        .slip              (slip),
        .phase             (phase),
        .check             (check),
        .train_start       (train_start),
        .alignment_written (alignment_written),
        .count_clear       (count_clear),
        .searching         (searching),
        .result_write      (result_write),
        .result_slip       (result_slip),
        .result_phase      (result_phase),
        .result_nolock     (result_nolock),
        .settling          (settling),
        .frame_error       (frame_error),
        .error_count       (error_count),
        .data              (aligned_data),
        .valid             (aligned_valid),
        .mark              (aligned_mark)
    );

    lane_deskew #(
        .DEPTH (DESKEW_DEPTH)
    ) u_deskew (
        .clk        (core_clk),
        .rst        (rst_deskew),
        .scan_en    (scan_en),
        .in_data    (aligned_data),
        .in_valid   (aligned_valid),
        .in_mark    (aligned_mark),
        .delay      (deskew),
        .hold       (hold),
        .restart    (restart),
        .realign    (result_write | alignment_written | settling),
        .out_data   (delayed_data),
        .out_valid  (delayed_valid),
        .mark_value (mark_value)
    );

    lane_correct u_correct (
        .clk       (core_clk),
        .rst       (rst_datapath),
        .in_data   (delayed_data),
        .in_valid  (delayed_valid),
        .offset    (offset),
        .gain      (gain),
        .out_data  (corrected_data),
        .out_valid (corrected_valid)
    );

    lane_compare u_compare (
        .clk          (core_clk),
        .rst          (rst_datapath),
        .in_data      (corrected_data),
        .in_valid     (corrected_valid),
        .hold         (hold),
        .threshold    (threshold),
        .sense        (sense),
        .sample_data  (sample_data),
        .sample_level (sample_level),
        .sample_valid (sample_valid)
    );

    lane_config u_config (
        .clk               (core_clk),
        .rst               (rst_config),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata),
        .cfg_rvalid        (cfg_rvalid),
        .slip              (slip),
        .phase             (phase),
        .check             (check),
        .train_start       (train_start),
        .alignment_written (alignment_written),
        .count_clear       (count_clear),
        .searching         (searching),
        .result_write      (result_write),
        .result_slip       (result_slip),
        .result_phase      (result_phase),
        .result_nolock     (result_nolock),
        .frame_error       (frame_error),
        .error_count       (error_count),
        .running           (running),
        .overflow          (overflow),
        .underflow         (underflow),
        .restart           (restart),
        .deskew            (deskew),
        .hold              (hold),
        .mark_value        (mark_value),
        .gain              (gain),
        .offset            (offset),
        .threshold         (threshold),
        .sense             (sense)
    );

    // SCAN

    // The chains are stitched in layout.
    assign scan_out = 5'd0;

endmodule
