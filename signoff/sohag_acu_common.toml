[[timing.clock]]
name = "pclk"
uncertainty_ns = [0.010, 0.028]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Bump feed points on the M9 straps, as the power grid stage writes them.
[power]
sources.VDD = [
  ["M9", 13.778, 59.710],
  ["M9", 13.778, 64.710],
  ["M9", 13.778, 69.710],
  ["M9", 13.778, 73.710],
  ["M9", 12.778, 59.710],
  ["M9", 12.778, 64.710],
  ["M9", 12.778, 69.710],
  ["M9", 12.778, 73.710],
  ["M9", 11.778, 59.710],
  ["M9", 11.778, 64.710],
  ["M9", 11.778, 69.710],
  ["M9", 11.778, 73.710],
  ["M9", 10.778, 59.710],
  ["M9", 10.778, 64.710],
  ["M9", 10.778, 69.710],
  ["M9", 10.778, 73.710],
  ["M9", 9.778, 59.710],
  ["M9", 9.778, 64.710],
  ["M9", 9.778, 69.710],
  ["M9", 9.778, 73.710],
  ["M9", 8.778, 59.710],
  ["M9", 8.778, 64.710],
  ["M9", 8.778, 69.710],
  ["M9", 8.778, 73.710],
  ["M9", 7.778, 59.710],
  ["M9", 7.778, 64.710],
  ["M9", 7.778, 69.710],
  ["M9", 7.778, 73.710],
  ["M9", 6.778, 59.710],
  ["M9", 6.778, 64.710],
  ["M9", 6.778, 69.710],
  ["M9", 6.778, 73.710],
  ["M9", 5.778, 59.710],
  ["M9", 5.778, 64.710],
  ["M9", 5.778, 69.710],
  ["M9", 5.778, 73.710],
  ["M9", 4.778, 59.710],
  ["M9", 4.778, 64.710],
  ["M9", 4.778, 69.710],
  ["M9", 4.778, 73.710],
  ["M9", 3.778, 59.710],
  ["M9", 3.778, 64.710],
  ["M9", 3.778, 69.710],
  ["M9", 3.778, 73.710],
  ["M9", 2.778, 59.710],
  ["M9", 2.778, 64.710],
  ["M9", 2.778, 69.710],
  ["M9", 2.778, 73.710],
  ["M9", 63.778, 9.710],
  ["M9", 63.778, 14.710],
  ["M9", 63.778, 19.710],
  ["M9", 63.778, 23.710],
  ["M9", 62.778, 9.710],
  ["M9", 62.778, 14.710],
  ["M9", 62.778, 19.710],
  ["M9", 62.778, 23.710],
  ["M9", 61.778, 9.710],
  ["M9", 61.778, 14.710],
  ["M9", 61.778, 19.710],
  ["M9", 61.778, 23.710],
  ["M9", 60.778, 9.710],
  ["M9", 60.778, 14.710],
  ["M9", 60.778, 19.710],
  ["M9", 60.778, 23.710],
  ["M9", 59.778, 9.710],
  ["M9", 59.778, 14.710],
  ["M9", 59.778, 19.710],
  ["M9", 59.778, 23.710],
  ["M9", 58.778, 9.710],
  ["M9", 58.778, 14.710],
  ["M9", 58.778, 19.710],
  ["M9", 58.778, 23.710],
  ["M9", 57.778, 9.710],
  ["M9", 57.778, 14.710],
  ["M9", 57.778, 19.710],
  ["M9", 57.778, 23.710],
  ["M9", 56.778, 9.710],
  ["M9", 56.778, 14.710],
  ["M9", 56.778, 19.710],
  ["M9", 56.778, 23.710],
  ["M9", 55.778, 9.710],
  ["M9", 55.778, 14.710],
  ["M9", 55.778, 19.710],
  ["M9", 55.778, 23.710],
  ["M9", 54.778, 9.710],
  ["M9", 54.778, 14.710],
  ["M9", 54.778, 19.710],
  ["M9", 54.778, 23.710],
  ["M9", 53.778, 9.710],
  ["M9", 53.778, 14.710],
  ["M9", 53.778, 19.710],
  ["M9", 53.778, 23.710],
  ["M9", 52.778, 9.710],
  ["M9", 52.778, 14.710],
  ["M9", 52.778, 19.710],
  ["M9", 52.778, 23.710],
  ["M9", 51.778, 9.710],
  ["M9", 51.778, 14.710],
  ["M9", 51.778, 19.710],
  ["M9", 51.778, 23.710],
  ["M9", 50.778, 9.710],
  ["M9", 50.778, 14.710],
  ["M9", 50.778, 19.710],
  ["M9", 50.778, 23.710],
  ["M9", 49.778, 9.710],
  ["M9", 49.778, 14.710],
  ["M9", 49.778, 19.710],
  ["M9", 49.778, 23.710],
  ["M9", 63.778, 109.710],
  ["M9", 63.778, 114.710],
  ["M9", 63.778, 119.710],
  ["M9", 63.778, 123.710],
  ["M9", 62.778, 109.710],
  ["M9", 62.778, 114.710],
  ["M9", 62.778, 119.710],
  ["M9", 62.778, 123.710],
  ["M9", 61.778, 109.710],
  ["M9", 61.778, 114.710],
  ["M9", 61.778, 119.710],
  ["M9", 61.778, 123.710],
  ["M9", 60.778, 109.710],
  ["M9", 60.778, 114.710],
  ["M9", 60.778, 119.710],
  ["M9", 60.778, 123.710],
  ["M9", 59.778, 109.710],
  ["M9", 59.778, 114.710],
  ["M9", 59.778, 119.710],
  ["M9", 59.778, 123.710],
  ["M9", 58.778, 109.710],
  ["M9", 58.778, 114.710],
  ["M9", 58.778, 119.710],
  ["M9", 58.778, 123.710],
  ["M9", 57.778, 109.710],
  ["M9", 57.778, 114.710],
  ["M9", 57.778, 119.710],
  ["M9", 57.778, 123.710],
  ["M9", 56.778, 109.710],
  ["M9", 56.778, 114.710],
  ["M9", 56.778, 119.710],
  ["M9", 56.778, 123.710],
  ["M9", 55.778, 109.710],
  ["M9", 55.778, 114.710],
  ["M9", 55.778, 119.710],
  ["M9", 55.778, 123.710],
  ["M9", 54.778, 109.710],
  ["M9", 54.778, 114.710],
  ["M9", 54.778, 119.710],
  ["M9", 54.778, 123.710],
  ["M9", 53.778, 109.710],
  ["M9", 53.778, 114.710],
  ["M9", 53.778, 119.710],
  ["M9", 53.778, 123.710],
  ["M9", 52.778, 109.710],
  ["M9", 52.778, 114.710],
  ["M9", 52.778, 119.710],
  ["M9", 52.778, 123.710],
  ["M9", 51.778, 109.710],
  ["M9", 51.778, 114.710],
  ["M9", 51.778, 119.710],
  ["M9", 51.778, 123.710],
  ["M9", 50.778, 109.710],
  ["M9", 50.778, 114.710],
  ["M9", 50.778, 119.710],
  ["M9", 50.778, 123.710],
  ["M9", 49.778, 109.710],
  ["M9", 49.778, 114.710],
  ["M9", 49.778, 119.710],
  ["M9", 49.778, 123.710],
  ["M9", 113.778, 59.710],
  ["M9", 113.778, 64.710],
  ["M9", 113.778, 69.710],
  ["M9", 113.778, 73.710],
  ["M9", 112.778, 59.710],
  ["M9", 112.778, 64.710],
  ["M9", 112.778, 69.710],
  ["M9", 112.778, 73.710],
  ["M9", 111.778, 59.710],
  ["M9", 111.778, 64.710],
  ["M9", 111.778, 69.710],
  ["M9", 111.778, 73.710],
  ["M9", 110.778, 59.710],
  ["M9", 110.778, 64.710],
  ["M9", 110.778, 69.710],
  ["M9", 110.778, 73.710],
  ["M9", 109.778, 59.710],
  ["M9", 109.778, 64.710],
  ["M9", 109.778, 69.710],
  ["M9", 109.778, 73.710],
  ["M9", 108.778, 59.710],
  ["M9", 108.778, 64.710],
  ["M9", 108.778, 69.710],
  ["M9", 108.778, 73.710],
  ["M9", 107.778, 59.710],
  ["M9", 107.778, 64.710],
  ["M9", 107.778, 69.710],
  ["M9", 107.778, 73.710],
  ["M9", 106.778, 59.710],
  ["M9", 106.778, 64.710],
  ["M9", 106.778, 69.710],
  ["M9", 106.778, 73.710],
  ["M9", 105.778, 59.710],
  ["M9", 105.778, 64.710],
  ["M9", 105.778, 69.710],
  ["M9", 105.778, 73.710],
  ["M9", 104.778, 59.710],
  ["M9", 104.778, 64.710],
  ["M9", 104.778, 69.710],
  ["M9", 104.778, 73.710],
  ["M9", 103.778, 59.710],
  ["M9", 103.778, 64.710],
  ["M9", 103.778, 69.710],
  ["M9", 103.778, 73.710],
  ["M9", 102.778, 59.710],
  ["M9", 102.778, 64.710],
  ["M9", 102.778, 69.710],
  ["M9", 102.778, 73.710],
  ["M9", 101.778, 59.710],
  ["M9", 101.778, 64.710],
  ["M9", 101.778, 69.710],
  ["M9", 101.778, 73.710],
  ["M9", 100.778, 59.710],
  ["M9", 100.778, 64.710],
  ["M9", 100.778, 69.710],
  ["M9", 100.778, 73.710],
  ["M9", 99.778, 59.710],
  ["M9", 99.778, 64.710],
  ["M9", 99.778, 69.710],
  ["M9", 99.778, 73.710],
  ["M9", 163.778, 9.710],
  ["M9", 163.778, 14.710],
  ["M9", 163.778, 19.710],
  ["M9", 163.778, 23.710],
  ["M9", 162.778, 9.710],
  ["M9", 162.778, 14.710],
  ["M9", 162.778, 19.710],
  ["M9", 162.778, 23.710],
  ["M9", 161.778, 9.710],
  ["M9", 161.778, 14.710],
  ["M9", 161.778, 19.710],
  ["M9", 161.778, 23.710],
  ["M9", 160.778, 9.710],
  ["M9", 160.778, 14.710],
  ["M9", 160.778, 19.710],
  ["M9", 160.778, 23.710],
  ["M9", 159.778, 9.710],
  ["M9", 159.778, 14.710],
  ["M9", 159.778, 19.710],
  ["M9", 159.778, 23.710],
  ["M9", 158.778, 9.710],
  ["M9", 158.778, 14.710],
  ["M9", 158.778, 19.710],
  ["M9", 158.778, 23.710],
  ["M9", 157.778, 9.710],
  ["M9", 157.778, 14.710],
  ["M9", 157.778, 19.710],
  ["M9", 157.778, 23.710],
  ["M9", 156.778, 9.710],
  ["M9", 156.778, 14.710],
  ["M9", 156.778, 19.710],
  ["M9", 156.778, 23.710],
  ["M9", 155.778, 9.710],
  ["M9", 155.778, 14.710],
  ["M9", 155.778, 19.710],
  ["M9", 155.778, 23.710],
  ["M9", 154.778, 9.710],
  ["M9", 154.778, 14.710],
  ["M9", 154.778, 19.710],
  ["M9", 154.778, 23.710],
  ["M9", 153.778, 9.710],
  ["M9", 153.778, 14.710],
  ["M9", 153.778, 19.710],
  ["M9", 153.778, 23.710],
  ["M9", 152.778, 9.710],
  ["M9", 152.778, 14.710],
  ["M9", 152.778, 19.710],
  ["M9", 152.778, 23.710],
  ["M9", 151.778, 9.710],
  ["M9", 151.778, 14.710],
  ["M9", 151.778, 19.710],
  ["M9", 151.778, 23.710],
  ["M9", 150.778, 9.710],
  ["M9", 150.778, 14.710],
  ["M9", 150.778, 19.710],
  ["M9", 150.778, 23.710],
  ["M9", 149.778, 9.710],
  ["M9", 149.778, 14.710],
  ["M9", 149.778, 19.710],
  ["M9", 149.778, 23.710],
  ["M9", 163.778, 109.710],
  ["M9", 163.778, 114.710],
  ["M9", 163.778, 119.710],
  ["M9", 163.778, 123.710],
  ["M9", 162.778, 109.710],
  ["M9", 162.778, 114.710],
  ["M9", 162.778, 119.710],
  ["M9", 162.778, 123.710],
  ["M9", 161.778, 109.710],
  ["M9", 161.778, 114.710],
  ["M9", 161.778, 119.710],
  ["M9", 161.778, 123.710],
  ["M9", 160.778, 109.710],
  ["M9", 160.778, 114.710],
  ["M9", 160.778, 119.710],
  ["M9", 160.778, 123.710],
  ["M9", 159.778, 109.710],
  ["M9", 159.778, 114.710],
  ["M9", 159.778, 119.710],
  ["M9", 159.778, 123.710],
  ["M9", 158.778, 109.710],
  ["M9", 158.778, 114.710],
  ["M9", 158.778, 119.710],
  ["M9", 158.778, 123.710],
  ["M9", 157.778, 109.710],
  ["M9", 157.778, 114.710],
  ["M9", 157.778, 119.710],
  ["M9", 157.778, 123.710],
  ["M9", 156.778, 109.710],
  ["M9", 156.778, 114.710],
  ["M9", 156.778, 119.710],
  ["M9", 156.778, 123.710],
  ["M9", 155.778, 109.710],
  ["M9", 155.778, 114.710],
  ["M9", 155.778, 119.710],
  ["M9", 155.778, 123.710],
  ["M9", 154.778, 109.710],
  ["M9", 154.778, 114.710],
  ["M9", 154.778, 119.710],
  ["M9", 154.778, 123.710],
  ["M9", 153.778, 109.710],
  ["M9", 153.778, 114.710],
  ["M9", 153.778, 119.710],
  ["M9", 153.778, 123.710],
  ["M9", 152.778, 109.710],
  ["M9", 152.778, 114.710],
  ["M9", 152.778, 119.710],
  ["M9", 152.778, 123.710],
  ["M9", 151.778, 109.710],
  ["M9", 151.778, 114.710],
  ["M9", 151.778, 119.710],
  ["M9", 151.778, 123.710],
  ["M9", 150.778, 109.710],
  ["M9", 150.778, 114.710],
  ["M9", 150.778, 119.710],
  ["M9", 150.778, 123.710],
  ["M9", 149.778, 109.710],
  ["M9", 149.778, 114.710],
  ["M9", 149.778, 119.710],
  ["M9", 149.778, 123.710],
  ["M9", 213.778, 59.710],
  ["M9", 213.778, 64.710],
  ["M9", 213.778, 69.710],
  ["M9", 213.778, 73.710],
  ["M9", 212.778, 59.710],
  ["M9", 212.778, 64.710],
  ["M9", 212.778, 69.710],
  ["M9", 212.778, 73.710],
  ["M9", 211.778, 59.710],
  ["M9", 211.778, 64.710],
  ["M9", 211.778, 69.710],
  ["M9", 211.778, 73.710],
  ["M9", 210.778, 59.710],
  ["M9", 210.778, 64.710],
  ["M9", 210.778, 69.710],
  ["M9", 210.778, 73.710],
  ["M9", 209.778, 59.710],
  ["M9", 209.778, 64.710],
  ["M9", 209.778, 69.710],
  ["M9", 209.778, 73.710],
  ["M9", 208.778, 59.710],
  ["M9", 208.778, 64.710],
  ["M9", 208.778, 69.710],
  ["M9", 208.778, 73.710],
  ["M9", 207.778, 59.710],
  ["M9", 207.778, 64.710],
  ["M9", 207.778, 69.710],
  ["M9", 207.778, 73.710],
  ["M9", 206.778, 59.710],
  ["M9", 206.778, 64.710],
  ["M9", 206.778, 69.710],
  ["M9", 206.778, 73.710],
  ["M9", 205.778, 59.710],
  ["M9", 205.778, 64.710],
  ["M9", 205.778, 69.710],
  ["M9", 205.778, 73.710],
  ["M9", 204.778, 59.710],
  ["M9", 204.778, 64.710],
  ["M9", 204.778, 69.710],
  ["M9", 204.778, 73.710],
  ["M9", 203.778, 59.710],
  ["M9", 203.778, 64.710],
  ["M9", 203.778, 69.710],
  ["M9", 203.778, 73.710],
  ["M9", 202.778, 59.710],
  ["M9", 202.778, 64.710],
  ["M9", 202.778, 69.710],
  ["M9", 202.778, 73.710],
  ["M9", 201.778, 59.710],
  ["M9", 201.778, 64.710],
  ["M9", 201.778, 69.710],
  ["M9", 201.778, 73.710],
  ["M9", 200.778, 59.710],
  ["M9", 200.778, 64.710],
  ["M9", 200.778, 69.710],
  ["M9", 200.778, 73.710],
  ["M9", 199.778, 59.710],
  ["M9", 199.778, 64.710],
  ["M9", 199.778, 69.710],
  ["M9", 199.778, 73.710]
]
sources.VSS = [
  ["M9", 14.278, 10.210],
  ["M9", 14.278, 14.210],
  ["M9", 14.278, 19.210],
  ["M9", 14.278, 24.210],
  ["M9", 13.278, 10.210],
  ["M9", 13.278, 14.210],
  ["M9", 13.278, 19.210],
  ["M9", 13.278, 24.210],
  ["M9", 12.278, 10.210],
  ["M9", 12.278, 14.210],
  ["M9", 12.278, 19.210],
  ["M9", 12.278, 24.210],
  ["M9", 11.278, 10.210],
  ["M9", 11.278, 14.210],
  ["M9", 11.278, 19.210],
  ["M9", 11.278, 24.210],
  ["M9", 10.278, 10.210],
  ["M9", 10.278, 14.210],
  ["M9", 10.278, 19.210],
  ["M9", 10.278, 24.210],
  ["M9", 9.278, 10.210],
  ["M9", 9.278, 14.210],
  ["M9", 9.278, 19.210],
  ["M9", 9.278, 24.210],
  ["M9", 8.278, 10.210],
  ["M9", 8.278, 14.210],
  ["M9", 8.278, 19.210],
  ["M9", 8.278, 24.210],
  ["M9", 7.278, 10.210],
  ["M9", 7.278, 14.210],
  ["M9", 7.278, 19.210],
  ["M9", 7.278, 24.210],
  ["M9", 6.278, 10.210],
  ["M9", 6.278, 14.210],
  ["M9", 6.278, 19.210],
  ["M9", 6.278, 24.210],
  ["M9", 5.278, 10.210],
  ["M9", 5.278, 14.210],
  ["M9", 5.278, 19.210],
  ["M9", 5.278, 24.210],
  ["M9", 4.278, 10.210],
  ["M9", 4.278, 14.210],
  ["M9", 4.278, 19.210],
  ["M9", 4.278, 24.210],
  ["M9", 3.278, 10.210],
  ["M9", 3.278, 14.210],
  ["M9", 3.278, 19.210],
  ["M9", 3.278, 24.210],
  ["M9", 2.278, 10.210],
  ["M9", 2.278, 14.210],
  ["M9", 2.278, 19.210],
  ["M9", 2.278, 24.210],
  ["M9", 14.278, 110.210],
  ["M9", 14.278, 114.210],
  ["M9", 14.278, 119.210],
  ["M9", 14.278, 124.210],
  ["M9", 13.278, 110.210],
  ["M9", 13.278, 114.210],
  ["M9", 13.278, 119.210],
  ["M9", 13.278, 124.210],
  ["M9", 12.278, 110.210],
  ["M9", 12.278, 114.210],
  ["M9", 12.278, 119.210],
  ["M9", 12.278, 124.210],
  ["M9", 11.278, 110.210],
  ["M9", 11.278, 114.210],
  ["M9", 11.278, 119.210],
  ["M9", 11.278, 124.210],
  ["M9", 10.278, 110.210],
  ["M9", 10.278, 114.210],
  ["M9", 10.278, 119.210],
  ["M9", 10.278, 124.210],
  ["M9", 9.278, 110.210],
  ["M9", 9.278, 114.210],
  ["M9", 9.278, 119.210],
  ["M9", 9.278, 124.210],
  ["M9", 8.278, 110.210],
  ["M9", 8.278, 114.210],
  ["M9", 8.278, 119.210],
  ["M9", 8.278, 124.210],
  ["M9", 7.278, 110.210],
  ["M9", 7.278, 114.210],
  ["M9", 7.278, 119.210],
  ["M9", 7.278, 124.210],
  ["M9", 6.278, 110.210],
  ["M9", 6.278, 114.210],
  ["M9", 6.278, 119.210],
  ["M9", 6.278, 124.210],
  ["M9", 5.278, 110.210],
  ["M9", 5.278, 114.210],
  ["M9", 5.278, 119.210],
  ["M9", 5.278, 124.210],
  ["M9", 4.278, 110.210],
  ["M9", 4.278, 114.210],
  ["M9", 4.278, 119.210],
  ["M9", 4.278, 124.210],
  ["M9", 3.278, 110.210],
  ["M9", 3.278, 114.210],
  ["M9", 3.278, 119.210],
  ["M9", 3.278, 124.210],
  ["M9", 2.278, 110.210],
  ["M9", 2.278, 114.210],
  ["M9", 2.278, 119.210],
  ["M9", 2.278, 124.210],
  ["M9", 64.278, 60.210],
  ["M9", 64.278, 64.210],
  ["M9", 64.278, 69.210],
  ["M9", 64.278, 74.210],
  ["M9", 63.278, 60.210],
  ["M9", 63.278, 64.210],
  ["M9", 63.278, 69.210],
  ["M9", 63.278, 74.210],
  ["M9", 62.278, 60.210],
  ["M9", 62.278, 64.210],
  ["M9", 62.278, 69.210],
  ["M9", 62.278, 74.210],
  ["M9", 61.278, 60.210],
  ["M9", 61.278, 64.210],
  ["M9", 61.278, 69.210],
  ["M9", 61.278, 74.210],
  ["M9", 60.278, 60.210],
  ["M9", 60.278, 64.210],
  ["M9", 60.278, 69.210],
  ["M9", 60.278, 74.210],
  ["M9", 59.278, 60.210],
  ["M9", 59.278, 64.210],
  ["M9", 59.278, 69.210],
  ["M9", 59.278, 74.210],
  ["M9", 58.278, 60.210],
  ["M9", 58.278, 64.210],
  ["M9", 58.278, 69.210],
  ["M9", 58.278, 74.210],
  ["M9", 57.278, 60.210],
  ["M9", 57.278, 64.210],
  ["M9", 57.278, 69.210],
  ["M9", 57.278, 74.210],
  ["M9", 56.278, 60.210],
  ["M9", 56.278, 64.210],
  ["M9", 56.278, 69.210],
  ["M9", 56.278, 74.210],
  ["M9", 55.278, 60.210],
  ["M9", 55.278, 64.210],
  ["M9", 55.278, 69.210],
  ["M9", 55.278, 74.210],
  ["M9", 54.278, 60.210],
  ["M9", 54.278, 64.210],
  ["M9", 54.278, 69.210],
  ["M9", 54.278, 74.210],
  ["M9", 53.278, 60.210],
  ["M9", 53.278, 64.210],
  ["M9", 53.278, 69.210],
  ["M9", 53.278, 74.210],
  ["M9", 52.278, 60.210],
  ["M9", 52.278, 64.210],
  ["M9", 52.278, 69.210],
  ["M9", 52.278, 74.210],
  ["M9", 51.278, 60.210],
  ["M9", 51.278, 64.210],
  ["M9", 51.278, 69.210],
  ["M9", 51.278, 74.210],
  ["M9", 50.278, 60.210],
  ["M9", 50.278, 64.210],
  ["M9", 50.278, 69.210],
  ["M9", 50.278, 74.210],
  ["M9", 114.278, 10.210],
  ["M9", 114.278, 14.210],
  ["M9", 114.278, 19.210],
  ["M9", 114.278, 24.210],
  ["M9", 113.278, 10.210],
  ["M9", 113.278, 14.210],
  ["M9", 113.278, 19.210],
  ["M9", 113.278, 24.210],
  ["M9", 112.278, 10.210],
  ["M9", 112.278, 14.210],
  ["M9", 112.278, 19.210],
  ["M9", 112.278, 24.210],
  ["M9", 111.278, 10.210],
  ["M9", 111.278, 14.210],
  ["M9", 111.278, 19.210],
  ["M9", 111.278, 24.210],
  ["M9", 110.278, 10.210],
  ["M9", 110.278, 14.210],
  ["M9", 110.278, 19.210],
  ["M9", 110.278, 24.210],
  ["M9", 109.278, 10.210],
  ["M9", 109.278, 14.210],
  ["M9", 109.278, 19.210],
  ["M9", 109.278, 24.210],
  ["M9", 108.278, 10.210],
  ["M9", 108.278, 14.210],
  ["M9", 108.278, 19.210],
  ["M9", 108.278, 24.210],
  ["M9", 107.278, 10.210],
  ["M9", 107.278, 14.210],
  ["M9", 107.278, 19.210],
  ["M9", 107.278, 24.210],
  ["M9", 106.278, 10.210],
  ["M9", 106.278, 14.210],
  ["M9", 106.278, 19.210],
  ["M9", 106.278, 24.210],
  ["M9", 105.278, 10.210],
  ["M9", 105.278, 14.210],
  ["M9", 105.278, 19.210],
  ["M9", 105.278, 24.210],
  ["M9", 104.278, 10.210],
  ["M9", 104.278, 14.210],
  ["M9", 104.278, 19.210],
  ["M9", 104.278, 24.210],
  ["M9", 103.278, 10.210],
  ["M9", 103.278, 14.210],
  ["M9", 103.278, 19.210],
  ["M9", 103.278, 24.210],
  ["M9", 102.278, 10.210],
  ["M9", 102.278, 14.210],
  ["M9", 102.278, 19.210],
  ["M9", 102.278, 24.210],
  ["M9", 101.278, 10.210],
  ["M9", 101.278, 14.210],
  ["M9", 101.278, 19.210],
  ["M9", 101.278, 24.210],
  ["M9", 100.278, 10.210],
  ["M9", 100.278, 14.210],
  ["M9", 100.278, 19.210],
  ["M9", 100.278, 24.210],
  ["M9", 114.278, 110.210],
  ["M9", 114.278, 114.210],
  ["M9", 114.278, 119.210],
  ["M9", 114.278, 124.210],
  ["M9", 113.278, 110.210],
  ["M9", 113.278, 114.210],
  ["M9", 113.278, 119.210],
  ["M9", 113.278, 124.210],
  ["M9", 112.278, 110.210],
  ["M9", 112.278, 114.210],
  ["M9", 112.278, 119.210],
  ["M9", 112.278, 124.210],
  ["M9", 111.278, 110.210],
  ["M9", 111.278, 114.210],
  ["M9", 111.278, 119.210],
  ["M9", 111.278, 124.210],
  ["M9", 110.278, 110.210],
  ["M9", 110.278, 114.210],
  ["M9", 110.278, 119.210],
  ["M9", 110.278, 124.210],
  ["M9", 109.278, 110.210],
  ["M9", 109.278, 114.210],
  ["M9", 109.278, 119.210],
  ["M9", 109.278, 124.210],
  ["M9", 108.278, 110.210],
  ["M9", 108.278, 114.210],
  ["M9", 108.278, 119.210],
  ["M9", 108.278, 124.210],
  ["M9", 107.278, 110.210],
  ["M9", 107.278, 114.210],
  ["M9", 107.278, 119.210],
  ["M9", 107.278, 124.210],
  ["M9", 106.278, 110.210],
  ["M9", 106.278, 114.210],
  ["M9", 106.278, 119.210],
  ["M9", 106.278, 124.210],
  ["M9", 105.278, 110.210],
  ["M9", 105.278, 114.210],
  ["M9", 105.278, 119.210],
  ["M9", 105.278, 124.210],
  ["M9", 104.278, 110.210],
  ["M9", 104.278, 114.210],
  ["M9", 104.278, 119.210],
  ["M9", 104.278, 124.210],
  ["M9", 103.278, 110.210],
  ["M9", 103.278, 114.210],
  ["M9", 103.278, 119.210],
  ["M9", 103.278, 124.210],
  ["M9", 102.278, 110.210],
  ["M9", 102.278, 114.210],
  ["M9", 102.278, 119.210],
  ["M9", 102.278, 124.210],
  ["M9", 101.278, 110.210],
  ["M9", 101.278, 114.210],
  ["M9", 101.278, 119.210],
  ["M9", 101.278, 124.210],
  ["M9", 100.278, 110.210],
  ["M9", 100.278, 114.210],
  ["M9", 100.278, 119.210],
  ["M9", 100.278, 124.210],
  ["M9", 164.278, 60.210],
  ["M9", 164.278, 64.210],
  ["M9", 164.278, 69.210],
  ["M9", 164.278, 74.210],
  ["M9", 163.278, 60.210],
  ["M9", 163.278, 64.210],
  ["M9", 163.278, 69.210],
  ["M9", 163.278, 74.210],
  ["M9", 162.278, 60.210],
  ["M9", 162.278, 64.210],
  ["M9", 162.278, 69.210],
  ["M9", 162.278, 74.210],
  ["M9", 161.278, 60.210],
  ["M9", 161.278, 64.210],
  ["M9", 161.278, 69.210],
  ["M9", 161.278, 74.210],
  ["M9", 160.278, 60.210],
  ["M9", 160.278, 64.210],
  ["M9", 160.278, 69.210],
  ["M9", 160.278, 74.210],
  ["M9", 159.278, 60.210],
  ["M9", 159.278, 64.210],
  ["M9", 159.278, 69.210],
  ["M9", 159.278, 74.210],
  ["M9", 158.278, 60.210],
  ["M9", 158.278, 64.210],
  ["M9", 158.278, 69.210],
  ["M9", 158.278, 74.210],
  ["M9", 157.278, 60.210],
  ["M9", 157.278, 64.210],
  ["M9", 157.278, 69.210],
  ["M9", 157.278, 74.210],
  ["M9", 156.278, 60.210],
  ["M9", 156.278, 64.210],
  ["M9", 156.278, 69.210],
  ["M9", 156.278, 74.210],
  ["M9", 155.278, 60.210],
  ["M9", 155.278, 64.210],
  ["M9", 155.278, 69.210],
  ["M9", 155.278, 74.210],
  ["M9", 154.278, 60.210],
  ["M9", 154.278, 64.210],
  ["M9", 154.278, 69.210],
  ["M9", 154.278, 74.210],
  ["M9", 153.278, 60.210],
  ["M9", 153.278, 64.210],
  ["M9", 153.278, 69.210],
  ["M9", 153.278, 74.210],
  ["M9", 152.278, 60.210],
  ["M9", 152.278, 64.210],
  ["M9", 152.278, 69.210],
  ["M9", 152.278, 74.210],
  ["M9", 151.278, 60.210],
  ["M9", 151.278, 64.210],
  ["M9", 151.278, 69.210],
  ["M9", 151.278, 74.210],
  ["M9", 150.278, 60.210],
  ["M9", 150.278, 64.210],
  ["M9", 150.278, 69.210],
  ["M9", 150.278, 74.210],
  ["M9", 213.278, 10.210],
  ["M9", 213.278, 14.210],
  ["M9", 213.278, 19.210],
  ["M9", 213.278, 24.210],
  ["M9", 212.278, 10.210],
  ["M9", 212.278, 14.210],
  ["M9", 212.278, 19.210],
  ["M9", 212.278, 24.210],
  ["M9", 211.278, 10.210],
  ["M9", 211.278, 14.210],
  ["M9", 211.278, 19.210],
  ["M9", 211.278, 24.210],
  ["M9", 210.278, 10.210],
  ["M9", 210.278, 14.210],
  ["M9", 210.278, 19.210],
  ["M9", 210.278, 24.210],
  ["M9", 209.278, 10.210],
  ["M9", 209.278, 14.210],
  ["M9", 209.278, 19.210],
  ["M9", 209.278, 24.210],
  ["M9", 208.278, 10.210],
  ["M9", 208.278, 14.210],
  ["M9", 208.278, 19.210],
  ["M9", 208.278, 24.210],
  ["M9", 207.278, 10.210],
  ["M9", 207.278, 14.210],
  ["M9", 207.278, 19.210],
  ["M9", 207.278, 24.210],
  ["M9", 206.278, 10.210],
  ["M9", 206.278, 14.210],
  ["M9", 206.278, 19.210],
  ["M9", 206.278, 24.210],
  ["M9", 205.278, 10.210],
  ["M9", 205.278, 14.210],
  ["M9", 205.278, 19.210],
  ["M9", 205.278, 24.210],
  ["M9", 204.278, 10.210],
  ["M9", 204.278, 14.210],
  ["M9", 204.278, 19.210],
  ["M9", 204.278, 24.210],
  ["M9", 203.278, 10.210],
  ["M9", 203.278, 14.210],
  ["M9", 203.278, 19.210],
  ["M9", 203.278, 24.210],
  ["M9", 202.278, 10.210],
  ["M9", 202.278, 14.210],
  ["M9", 202.278, 19.210],
  ["M9", 202.278, 24.210],
  ["M9", 201.278, 10.210],
  ["M9", 201.278, 14.210],
  ["M9", 201.278, 19.210],
  ["M9", 201.278, 24.210],
  ["M9", 200.278, 10.210],
  ["M9", 200.278, 14.210],
  ["M9", 200.278, 19.210],
  ["M9", 200.278, 24.210],
  ["M9", 213.278, 110.210],
  ["M9", 213.278, 114.210],
  ["M9", 213.278, 119.210],
  ["M9", 213.278, 124.210],
  ["M9", 212.278, 110.210],
  ["M9", 212.278, 114.210],
  ["M9", 212.278, 119.210],
  ["M9", 212.278, 124.210],
  ["M9", 211.278, 110.210],
  ["M9", 211.278, 114.210],
  ["M9", 211.278, 119.210],
  ["M9", 211.278, 124.210],
  ["M9", 210.278, 110.210],
  ["M9", 210.278, 114.210],
  ["M9", 210.278, 119.210],
  ["M9", 210.278, 124.210],
  ["M9", 209.278, 110.210],
  ["M9", 209.278, 114.210],
  ["M9", 209.278, 119.210],
  ["M9", 209.278, 124.210],
  ["M9", 208.278, 110.210],
  ["M9", 208.278, 114.210],
  ["M9", 208.278, 119.210],
  ["M9", 208.278, 124.210],
  ["M9", 207.278, 110.210],
  ["M9", 207.278, 114.210],
  ["M9", 207.278, 119.210],
  ["M9", 207.278, 124.210],
  ["M9", 206.278, 110.210],
  ["M9", 206.278, 114.210],
  ["M9", 206.278, 119.210],
  ["M9", 206.278, 124.210],
  ["M9", 205.278, 110.210],
  ["M9", 205.278, 114.210],
  ["M9", 205.278, 119.210],
  ["M9", 205.278, 124.210],
  ["M9", 204.278, 110.210],
  ["M9", 204.278, 114.210],
  ["M9", 204.278, 119.210],
  ["M9", 204.278, 124.210],
  ["M9", 203.278, 110.210],
  ["M9", 203.278, 114.210],
  ["M9", 203.278, 119.210],
  ["M9", 203.278, 124.210],
  ["M9", 202.278, 110.210],
  ["M9", 202.278, 114.210],
  ["M9", 202.278, 119.210],
  ["M9", 202.278, 124.210],
  ["M9", 201.278, 110.210],
  ["M9", 201.278, 114.210],
  ["M9", 201.278, 119.210],
  ["M9", 201.278, 124.210],
  ["M9", 200.278, 110.210],
  ["M9", 200.278, 114.210],
  ["M9", 200.278, 119.210],
  ["M9", 200.278, 124.210]
]

[[macro]]
name = "fakeram_256x64"
model = ["tb/acu_sram_activity_pkg.sv", "tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/acu_sram_activity_pkg.sv", "tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_q", "u_registers.ack_q", "u_registers.irq_q"]
reason = "four-phase APB request and acknowledge and the interrupt level, each through a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_first", "u_core_reset.stage_last"]
modes = ["func", "mbist"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage_first", "u_apb_reset.stage_last"]
modes = ["func", "mbist"]
reason = "APB reset pin, asserted asynchronously and released through the APB reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.logic_reset_n"]
reason = "the core reset level reaches the APB side only through the bridge's synchroniser, for CORE_IN_RESET"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.bus_write", "u_apb_bridge.bus_wdata", "u_apb_bridge.bus_addr", "u_registers.bus_err", "u_registers.bus_rdata"]
reason = "held stable by the four-phase handshake and captured only when the synchronised request or acknowledge is seen"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "walk_fill_data[0]", "walk_fill_data[1]", "walk_fill_data[2]", "walk_fill_data[3]", "walk_fill_data[4]"]
reason = "registers are words, so the APB byte address bits are ignored, and bits 4:0 of a fill word are zero by the walker format"

# QP lookups in bank 3 from one lane at a time, which the locked bench no longer reaches
[[extra_bench]]
top = "sohag_acu_qp_bank_tb"
files = ["tests/extra/sohag_acu_qp_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Core reset in the middle of a page transition, and resets swept over register transfers one core cycle at a time
[[extra_bench]]
top = "sohag_acu_reset_tb"
files = ["tests/extra/sohag_acu_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
