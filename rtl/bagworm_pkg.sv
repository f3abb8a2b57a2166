// Shared sizes of the spectrometer.
package bagworm_pkg;

  localparam int FFT_LENGTH = 1024;                  // fine transform length N
  localparam int FFT_STAGES = $clog2(FFT_LENGTH);
  localparam int ENGINES = 8;
  localparam int BEATS = FFT_LENGTH / 4;             // readout beats per spectrum

endpackage
