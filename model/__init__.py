# ----------------------------------------------------------------------
# __init__.py
# Reference model of the skew and imbalance monitor
# ----------------------------------------------------------------------

from .fft import complex_fft32, exact_bins, fft_bins, rotate, round_away, split_factor, twiddle
from .fit import (CORDIC_ANGLES, FitResult, SkewFit, cordic_vector, correlation, fit_alpha,
                  fit_dc, fit_sin_theta, fit_skew, fit_window, sat16, to_signed16, trunc_div)
from .nabeul_model import (POWER_SLOT, SLOT_PAIRS, TRIBUTARIES, WindowSums, accumulate_bins,
                           accumulate_window, bank_entry, bank_location, bank_word,
                           bin_data_words, cross_product, decode_report, effective_records,
                           empty_bank, moments, round_shift, sat32, split_windows,
                           stream_reports, tap_samples, tap_words, window_fit, window_moments,
                           window_report)
from .packets import (ABORT_STATUS, ADDRESS_CONTROL, ADDRESS_ID, ADDRESS_STATUS, ADDRESS_WINDOW,
                      ADDRESS_WINDOWS, CONTROL_CALIBRATION, CONTROL_CAPTURE_RESET,
                      CONTROL_FIT_RESET, CONTROL_RUN, CONTROL_TRANSFORM_RESET, ID_VALUE,
                      TYPE_READ, TYPE_READ_DATA, TYPE_WINDOW_REPORT, TYPE_WRITE, WINDOW_RESET,
                      Packet, Registers, aborted_report, decode_packets, header, parse_header,
                      read_data_packet, read_packet, window_report_packet, write_packet)
from .signals import (EVERY_FOURTH_BIN, FULL_BAND, calibration_records, float_estimates,
                      imbalance_records)
