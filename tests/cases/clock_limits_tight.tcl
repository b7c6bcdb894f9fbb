# RX capture skew bound far below what any tree reaches, so the clock report must fail.
set limit(rx_capture_skew) 0.5
