// Block sequencer. A loaded block runs the received FFT and then, for each
// pass, the weighting, the IFFT and the slice, with a decision FFT after every
// slice but the last. Every phase begins with a start pulse to its unit and
// ends with the unit's done pulse. The clock-gate enables are registered one
// cycle ahead from the current and next phase, and are held on during reset.

module sequencer #(
  parameter LANES = 1
) (
  input              clk,
  input              clk_fft,
  input              rst,

  input  [1:0]       cfg_passes,
  input  [1:0]       cfg_modulation,
  input  [14:0]      cfg_fb_scale2,
  input  [14:0]      cfg_fb_scale3,
  input  [31:0]      cfg_taps,

  output reg         fft_start,
  output             fft_inverse,
  input              fft_done,
  output reg         weight_start,
  input              weight_done,
  output reg         slice_start,
  input              slice_done,
  output             first_pass,
  output             last_pass,
  output [15:0]      fb_scale,
  output [1:0]       modulation,
  output [15:0]      tap1,
  output [15:0]      tap2,

  input              block_loaded,
  input              block_loading,
  input              weights_loaded,
  input              weights_loading,
  input              sample_gate_request,
  input              weight_gate_request,
  input              load_active,
  output             set_a_free,
  output             engine_idle,
  output             block_taken,

  input              symbols_busy,
  input              last_queued,
  input              register_gate_request,

  output [5:0]       status,

  output reg         enable_fft,
  output reg         enable_wsrd,
  output reg         enable_wswr,
  output reg [LANES-1:0] enable_wlane,
  output reg         enable_wfb,
  output reg [LANES-1:0] enable_slane,
  output reg         enable_pred,
  output reg         enable_sin,
  output reg         enable_win,
  output reg         enable_sout,
  output reg         enable_reg,
  output reg         enable_mem
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] RECEIVED_FFT = 3'd1;
  localparam [2:0] WEIGHTING = 3'd2;
  localparam [2:0] IFFT = 3'd3;
  localparam [2:0] SLICE = 3'd4;
  localparam [2:0] DECISION_FFT = 3'd5;

  reg [2:0] phase;
  reg [1:0] pass;

  // Configuration shadow
  reg [1:0]  shadow_passes;
  reg [1:0]  shadow_modulation;
  reg [14:0] shadow_fb_scale2;
  reg [14:0] shadow_fb_scale3;
  reg [31:0] shadow_taps;

  // Phase steps
  reg [2:0] phase_next;
  reg [1:0] pass_next;
  reg       fft_start_next;
  reg       weight_start_next;
  reg       slice_start_next;

  always @(*) begin
    phase_next = phase;
    pass_next = pass;
    fft_start_next = 1'b0;
    weight_start_next = 1'b0;
    slice_start_next = 1'b0;
    case (phase)
      IDLE: begin
        if (block_loaded) begin
          phase_next = RECEIVED_FFT;
          pass_next = 2'd1;
          fft_start_next = 1'b1;
        end
      end
      RECEIVED_FFT: begin
        if (fft_done) begin
          phase_next = WEIGHTING;
          weight_start_next = 1'b1;
        end
      end
      WEIGHTING: begin
        if (weight_done) begin
          phase_next = IFFT;
          fft_start_next = 1'b1;
        end
      end
      IFFT: begin
        if (fft_done) begin
          phase_next = SLICE;
          slice_start_next = 1'b1;
        end
      end
      SLICE: begin
        if (slice_done & ~last_pass) begin
          phase_next = DECISION_FFT;
          fft_start_next = 1'b1;
        end else if (slice_done & block_loaded) begin
          phase_next = RECEIVED_FFT;
          pass_next = 2'd1;
          fft_start_next = 1'b1;
        end else if (slice_done) begin
          phase_next = IDLE;
          pass_next = 2'd0;
        end
      end
      DECISION_FFT: begin
        if (fft_done) begin
          phase_next = WEIGHTING;
          pass_next = pass + 2'd1;
          weight_start_next = 1'b1;
        end
      end
      default: begin
        phase_next = IDLE;
        pass_next = 2'd0;
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      pass <= 2'd0;
      fft_start <= 1'b0;
      weight_start <= 1'b0;
      slice_start <= 1'b0;
    end else begin
      phase <= phase_next;
      pass <= pass_next;
      fft_start <= fft_start_next;
      weight_start <= weight_start_next;
      slice_start <= slice_start_next;
    end
  end

  // The shadow loads in the first cycle of the received FFT, while the
  // transform clock runs.
  assign block_taken = fft_start & (phase == RECEIVED_FFT);

  always @(posedge clk_fft) begin
    if (rst) begin
      shadow_passes <= 2'd3;
      shadow_modulation <= 2'd1;
      shadow_fb_scale2 <= 15'd16384;
      shadow_fb_scale3 <= 15'd16384;
      shadow_taps <= 32'd0;
    end else if (block_taken) begin
      shadow_passes <= cfg_passes;
      shadow_modulation <= cfg_modulation;
      shadow_fb_scale2 <= cfg_fb_scale2;
      shadow_fb_scale3 <= cfg_fb_scale3;
      shadow_taps <= cfg_taps;
    end
  end

  // Unit controls
  assign fft_inverse = (phase == IFFT);
  assign first_pass = (pass == 2'd1);
  assign last_pass = (pass == shadow_passes);
  assign fb_scale = (pass == 2'd2) ? {1'b0, shadow_fb_scale2} : {1'b0, shadow_fb_scale3};
  assign modulation = shadow_modulation;
  assign tap1 = shadow_taps[15:0];
  assign tap2 = shadow_taps[31:16];

  // A block stays in flight until its last symbol has left the port
  assign engine_idle = (phase == IDLE) & ~symbols_busy;
  assign set_a_free = (phase == IDLE) | ((phase == SLICE) & last_pass);

  assign status = {pass, block_loading | block_loaded, weights_loading, weights_loaded, ~engine_idle};

  // Gate enables
  // Each unit's gate runs from its start pulse to the cycle after its done
  // pulse, which leaves the unit one cycle to settle its own state.
  wire fft_now = (phase == RECEIVED_FFT) | (phase == IFFT) | (phase == DECISION_FFT);
  wire fft_soon = (phase_next == RECEIVED_FFT) | (phase_next == IFFT) | (phase_next == DECISION_FFT);
  wire fft_on = fft_now | fft_soon;
  wire weighting_on = (phase == WEIGHTING) | (phase_next == WEIGHTING);
  wire slice_on = (phase == SLICE) | (phase_next == SLICE);
  wire feedback_on = ((phase == WEIGHTING) & pass[1]) | ((phase_next == WEIGHTING) & pass_next[1]);
  wire predictor_on = ((phase == SLICE) & pass[1]) | ((phase_next == SLICE) & pass_next[1]);
  wire last_pass_next = (pass_next == shadow_passes);
  wire last_slice_on = ((phase == SLICE) & last_pass) | ((phase_next == SLICE) & last_pass_next);
  wire writing_slice_on = ((phase == SLICE) & ~last_pass) | ((phase_next == SLICE) & ~last_pass_next);

  always @(posedge clk) begin
    enable_fft <= rst | fft_on;
    enable_wsrd <= rst | fft_on | weighting_on | slice_on | load_active;
    enable_wswr <= rst | fft_on | weighting_on | writing_slice_on | load_active;
    enable_wlane <= {LANES{rst | weighting_on}};
    enable_wfb <= rst | feedback_on;
    enable_slane <= {LANES{rst | slice_on}};
    enable_pred <= rst | predictor_on;
    enable_sin <= rst | sample_gate_request;
    enable_win <= rst | weight_gate_request;
    enable_sout <= rst | last_slice_on | symbols_busy;
    enable_reg <= rst | register_gate_request | last_queued;
    enable_mem <= rst | weighting_on | slice_on | weights_loading;
  end

endmodule
