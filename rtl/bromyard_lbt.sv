// ----------------------------------------------------------------------------
// bromyard_lbt.sv : listen-before-talk sensor, block top level
// ----------------------------------------------------------------------------

module bromyard_lbt #(
    parameter int TAPS         = 3,
    parameter int SCAN_CHAINS  = 24
) (
    // clocks and resets
    input  logic                   core_clk,
    input  logic                   axi_clk,
    input  logic                   core_rst_n,
    input  logic                   axi_rst_n,

    // timebase
    input  logic                   tick_1us,

    // DFE samples, west edge
    input  logic                   dfe_valid,
    input  logic [11:0]            dfe_i,
    input  logic [11:0]            dfe_q,

    // NAV link, north edge
    input  logic                   nav_valid,
    input  logic [15:0]            nav_duration,
    input  logic [3:0]             nav_channel,
    input  logic                   nav_bss,

    // AXI4-Lite slave, north edge
    input  logic                   s_axi_awvalid,
    output logic                   s_axi_awready,
    input  logic [11:0]            s_axi_awaddr,
    input  logic                   s_axi_wvalid,
    output logic                   s_axi_wready,
    input  logic [31:0]            s_axi_wdata,
    input  logic [3:0]             s_axi_wstrb,
    output logic                   s_axi_bvalid,
    input  logic                   s_axi_bready,
    output logic [1:0]             s_axi_bresp,
    input  logic                   s_axi_arvalid,
    output logic                   s_axi_arready,
    input  logic [11:0]            s_axi_araddr,
    output logic                   s_axi_rvalid,
    input  logic                   s_axi_rready,
    output logic [31:0]            s_axi_rdata,
    output logic [1:0]             s_axi_rresp,

    // MAC slot scheduler, east edge
    input  logic                   mac_req_valid,
    input  logic [31:0]            mac_req,
    output logic [15:0]            mac_grant,
    output logic [31:0]            mac_class,

    // scan, north edge
    input  logic                   scan_en,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic       core_rst;
    logic       core_clearing;
    logic [7:0] core_clear_address;
    logic       core_port_ready;
    logic       axi_rst;

    lbt_reset_ctrl #(
        .CLEAR_WORDS (256)
    ) u_core_reset (
        .clk           (core_clk),
        .rst_n_in      (core_rst_n),
        .rst           (core_rst),
        .clearing      (core_clearing),
        .clear_address (core_clear_address),
        .port_ready    (core_port_ready)
    );

    lbt_reset_ctrl #(
        .CLEAR_WORDS (0)
    ) u_axi_reset (
        .clk           (axi_clk),
        .rst_n_in      (axi_rst_n),
        .rst           (axi_rst),
        .clearing      (),
        .clear_address (),
        .port_ready    ()
    );

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    logic [15:0]  channel_enable;
    logic [2:0]   persistence;
    logic [31:0]  timebase_value;
    logic         timebase_toggle;
    logic [31:0]  lfsr_seed;
    logic         seed_toggle;
    logic [7:0]   corr_ratio16;
    logic [7:0]   corr_ratio64;
    logic [47:0]  access_class;
    logic [511:0] ed_threshold;
    logic [3:0]   snap_select;
    logic [1:0]   status_clear_mask;
    logic         status_clear_toggle;

    logic [31:0]  now;
    logic [15:0]  busy_flag;
    logic [31:0]  class_state;
    logic [15:0]  grant_state;
    logic [31:0]  observation;
    logic         status_overflow;
    logic         status_refused;
    logic [31:0]  snap_energy;
    logic [31:0]  snap_mag16;
    logic [31:0]  snap_power16;
    logic [31:0]  snap_mag64;
    logic [31:0]  snap_power64;

    lbt_axi_regs u_axi_regs (
        .axi_clk             (axi_clk),
        .rst                 (axi_rst),
        .scan_en             (scan_en),
        .s_axi_awvalid       (s_axi_awvalid),
        .s_axi_awready       (s_axi_awready),
        .s_axi_awaddr        (s_axi_awaddr),
        .s_axi_wvalid        (s_axi_wvalid),
        .s_axi_wready        (s_axi_wready),
        .s_axi_wdata         (s_axi_wdata),
        .s_axi_wstrb         (s_axi_wstrb),
        .s_axi_bvalid        (s_axi_bvalid),
        .s_axi_bready        (s_axi_bready),
        .s_axi_bresp         (s_axi_bresp),
        .s_axi_arvalid       (s_axi_arvalid),
        .s_axi_arready       (s_axi_arready),
        .s_axi_araddr        (s_axi_araddr),
        .s_axi_rvalid        (s_axi_rvalid),
        .s_axi_rready        (s_axi_rready),
        .s_axi_rdata         (s_axi_rdata),
        .s_axi_rresp         (s_axi_rresp),
        .channel_enable      (channel_enable),
        .persistence         (persistence),
        .timebase_value      (timebase_value),
        .timebase_toggle     (timebase_toggle),
        .lfsr_seed           (lfsr_seed),
        .seed_toggle         (seed_toggle),
        .corr_ratio16        (corr_ratio16),
        .corr_ratio64        (corr_ratio64),
        .access_class        (access_class),
        .ed_threshold        (ed_threshold),
        .snap_select         (snap_select),
        .status_clear_mask   (status_clear_mask),
        .status_clear_toggle (status_clear_toggle),
        .timebase_now        (now),
        .grant               (grant_state),
        .nav_busy            (busy_flag),
        .class_state         (class_state),
        .observation         (observation),
        .status              ({status_refused, status_overflow}),
        .snap_energy         (snap_energy),
        .snap_mag16          (snap_mag16),
        .snap_power16        (snap_power16),
        .snap_mag64          (snap_mag64),
        .snap_power64        (snap_power64)
    );

    // ------------------------------------------------------------------------
    // Core copies of enables and events
    // ------------------------------------------------------------------------

    logic [15:0] en_core;
    logic        timebase_load_event;
    logic        seed_event;
    logic        status_clear_event;

    always_ff @(posedge core_clk) begin
        en_core <= channel_enable;
    end

    lbt_event_rx u_timebase_load_rx (
        .clk    (core_clk),
        .rst    (core_rst),
        .axi_rst(axi_rst),
        .toggle (timebase_toggle),
        .event_pulse (timebase_load_event)
    );

    lbt_event_rx u_seed_rx (
        .clk    (core_clk),
        .rst    (core_rst),
        .axi_rst(axi_rst),
        .toggle (seed_toggle),
        .event_pulse (seed_event)
    );

    lbt_event_rx u_status_clear_rx (
        .clk    (core_clk),
        .rst    (core_rst),
        .axi_rst(axi_rst),
        .toggle (status_clear_toggle),
        .event_pulse (status_clear_event)
    );


    // ------------------------------------------------------------------------
    // Front end: sample registers, filter bank, FFT
    // ------------------------------------------------------------------------

    logic               fe_clk;
    logic               fe_run;
    logic               fe_clear;
    logic               sample_valid;
    logic signed [11:0] sample_i;
    logic signed [11:0] sample_q;
    logic               filter_valid;
    logic signed [15:0] filter_i;
    logic signed [15:0] filter_q;
    logic               bin_valid;
    logic [3:0]         bin_position;
    logic [3:0]         bin_channel;
    logic               bin_enable;
    logic signed [15:0] bin_re;
    logic signed [15:0] bin_im;

    lbt_sample_in u_sample_in (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .port_ready   (core_port_ready),
        .en_core      (en_core),
        .dfe_valid    (dfe_valid),
        .dfe_i        (dfe_i),
        .dfe_q        (dfe_q),
        .fe_clk       (fe_clk),
        .fe_run       (fe_run),
        .fe_clear     (fe_clear),
        .sample_valid (sample_valid),
        .sample_i     (sample_i),
        .sample_q     (sample_q)
    );

    lbt_pfb #(
        .TAPS (TAPS)
    ) u_pfb (
        .clk          (fe_clk),
        .clear        (fe_clear),
        .sample_valid (sample_valid),
        .sample_i     (sample_i),
        .sample_q     (sample_q),
        .filter_valid (filter_valid),
        .filter_i     (filter_i),
        .filter_q     (filter_q)
    );

    lbt_fft16 u_fft16 (
        .clk          (core_clk),
        .fe_clk       (fe_clk),
        .fe_run       (fe_run),
        .clear        (fe_clear),
        .en_core      (en_core),
        .filter_valid (filter_valid),
        .filter_i     (filter_i),
        .filter_q     (filter_q),
        .bin_valid    (bin_valid),
        .bin_position (bin_position),
        .bin_channel  (bin_channel),
        .bin_enable   (bin_enable),
        .bin_re       (bin_re),
        .bin_im       (bin_im)
    );

    // ------------------------------------------------------------------------
    // Timebase and NAV records
    // ------------------------------------------------------------------------

    logic tick_pulse;
    logic slot_strobe;
    logic load_blocked;

    lbt_timebase u_timebase (
        .clk                (core_clk),
        .rst                (core_rst),
        .port_ready         (core_port_ready),
        .tick_1us           (tick_1us),
        .load_event         (timebase_load_event),
        .load_value         (timebase_value),
        .load_blocked       (load_blocked),
        .status_clear_event (status_clear_event),
        .status_clear_mask  (status_clear_mask[1]),
        .now                (now),
        .tick_pulse         (tick_pulse),
        .slot_strobe        (slot_strobe),
        .status_refused     (status_refused)
    );

    lbt_nav u_nav (
        .clk                (core_clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .clearing           (core_clearing),
        .clear_address      (core_clear_address),
        .port_ready         (core_port_ready),
        .nav_valid          (nav_valid),
        .nav_duration       (nav_duration),
        .nav_channel        (nav_channel),
        .nav_bss            (nav_bss),
        .now                (now),
        .tick_pulse         (tick_pulse),
        .status_clear_event (status_clear_event),
        .status_clear_mask  (status_clear_mask[0]),
        .busy_flag          (busy_flag),
        .load_blocked       (load_blocked),
        .status_overflow    (status_overflow)
    );

    // ------------------------------------------------------------------------
    // Back end: energy, correlators, classification
    // ------------------------------------------------------------------------

    logic [15:0] energy_busy;
    logic [15:0] detect16;
    logic [15:0] detect64;
    logic [15:0] slot_idle;
    logic        slot_decided;

    lbt_energy u_energy (
        .clk            (core_clk),
        .rst            (core_rst),
        .clearing       (core_clearing),
        .scan_en        (scan_en),
        .bin_valid      (bin_valid),
        .bin_channel    (bin_channel),
        .bin_enable     (bin_enable),
        .bin_re         (bin_re),
        .bin_im         (bin_im),
        .slot_strobe    (slot_strobe),
        .en_core        (en_core),
        .channel_enable (channel_enable),
        .ed_threshold   (ed_threshold),
        .snap_select    (snap_select),
        .energy_busy    (energy_busy),
        .snap_energy    (snap_energy)
    );

    lbt_corr #(
        .LAG (16)
    ) u_corr16 (
        .clk            (core_clk),
        .rst            (core_rst),
        .clearing       (core_clearing),
        .clear_address  (core_clear_address),
        .scan_en        (scan_en),
        .bin_valid      (bin_valid),
        .bin_channel    (bin_channel),
        .bin_enable     (bin_enable),
        .bin_re         (bin_re),
        .bin_im         (bin_im),
        .slot_strobe    (slot_strobe),
        .en_core        (en_core),
        .channel_enable (channel_enable),
        .ratio          (corr_ratio16),
        .snap_select    (snap_select),
        .detect         (detect16),
        .snap_magnitude (snap_mag16),
        .snap_power     (snap_power16)
    );

    lbt_corr #(
        .LAG (64)
    ) u_corr64 (
        .clk            (core_clk),
        .rst            (core_rst),
        .clearing       (core_clearing),
        .clear_address  (core_clear_address),
        .scan_en        (scan_en),
        .bin_valid      (bin_valid),
        .bin_channel    (bin_channel),
        .bin_enable     (bin_enable),
        .bin_re         (bin_re),
        .bin_im         (bin_im),
        .slot_strobe    (slot_strobe),
        .en_core        (en_core),
        .channel_enable (channel_enable),
        .ratio          (corr_ratio64),
        .snap_select    (snap_select),
        .detect         (detect64),
        .snap_magnitude (snap_mag64),
        .snap_power     (snap_power64)
    );

    lbt_classify u_classify (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .slot_strobe  (slot_strobe),
        .en_core      (en_core),
        .persistence  (persistence),
        .nav_busy     (busy_flag),
        .energy_busy  (energy_busy),
        .detect16     (detect16),
        .detect64     (detect64),
        .slot_idle    (slot_idle),
        .slot_decided (slot_decided),
        .class_state  (class_state),
        .observation  (observation)
    );

    // ------------------------------------------------------------------------
    // Backoff engines and MAC port
    // ------------------------------------------------------------------------

    lbt_backoff u_backoff (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .port_ready    (core_port_ready),
        .mac_req_valid (mac_req_valid),
        .mac_req       (mac_req),
        .mac_grant     (mac_grant),
        .grant_state   (grant_state),
        .mac_class     (mac_class),
        .en_core       (en_core),
        .slot_idle     (slot_idle),
        .slot_decided  (slot_decided),
        .busy_flag     (busy_flag),
        .access_class  (access_class),
        .lfsr_seed     (lfsr_seed),
        .seed_event    (seed_event),
        .class_state   (class_state)
    );

    // ------------------------------------------------------------------------
    // Scan ports, stitched after placement
    // ------------------------------------------------------------------------

    assign scan_out = '0;

endmodule
