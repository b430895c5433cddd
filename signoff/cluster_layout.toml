# Keelback-CMP cluster: the layout settings, corners, macros, ports and crossings that both speed grades
# and revision B sign off

# Feed points along the M9 straps under each 16 um bump pad, generated from the cluster's IR run by
# make power-sources-cluster (scripts/power_sources.py)
[power]
sources.VDD = [
  ["M9", 6.213, 2.071],
  ["M9", 6.213, 4.071],
  ["M9", 6.213, 6.071],
  ["M9", 6.213, 8.071],
  ["M9", 6.213, 43.580],
  ["M9", 6.213, 45.580],
  ["M9", 6.213, 47.580],
  ["M9", 6.213, 49.580],
  ["M9", 6.213, 51.580],
  ["M9", 6.213, 53.580],
  ["M9", 6.213, 55.580],
  ["M9", 6.213, 57.580],
  ["M9", 6.213, 93.580],
  ["M9", 6.213, 95.580],
  ["M9", 6.213, 97.580],
  ["M9", 6.213, 99.580],
  ["M9", 6.213, 101.580],
  ["M9", 6.213, 103.580],
  ["M9", 6.213, 105.580],
  ["M9", 6.213, 107.580],
  ["M9", 6.213, 143.580],
  ["M9", 6.213, 145.580],
  ["M9", 6.213, 147.580],
  ["M9", 6.213, 149.580],
  ["M9", 6.213, 151.580],
  ["M9", 6.213, 153.580],
  ["M9", 6.213, 155.580],
  ["M9", 6.213, 157.580],
  ["M9", 6.213, 193.580],
  ["M9", 6.213, 195.580],
  ["M9", 6.213, 197.580],
  ["M9", 6.213, 199.580],
  ["M9", 6.213, 201.580],
  ["M9", 6.213, 203.580],
  ["M9", 6.213, 205.580],
  ["M9", 6.213, 207.580],
  ["M9", 6.213, 243.580],
  ["M9", 6.213, 245.580],
  ["M9", 6.213, 247.580],
  ["M9", 6.213, 249.580],
  ["M9", 6.213, 251.580],
  ["M9", 6.213, 253.580],
  ["M9", 6.213, 255.580],
  ["M9", 6.213, 257.580],
  ["M9", 6.213, 293.580],
  ["M9", 6.213, 295.580],
  ["M9", 6.213, 297.580],
  ["M9", 6.213, 299.580],
  ["M9", 6.213, 301.580],
  ["M9", 6.213, 303.580],
  ["M9", 6.213, 305.580],
  ["M9", 6.213, 307.580],
  ["M9", 56.214, 2.071],
  ["M9", 56.214, 4.071],
  ["M9", 56.214, 6.071],
  ["M9", 56.214, 8.071],
  ["M9", 49.071, 2.071],
  ["M9", 49.071, 4.071],
  ["M9", 49.071, 6.071],
  ["M9", 49.071, 8.071],
  ["M9", 56.214, 43.580],
  ["M9", 56.214, 45.580],
  ["M9", 56.214, 47.580],
  ["M9", 56.214, 49.580],
  ["M9", 56.214, 51.580],
  ["M9", 56.214, 53.580],
  ["M9", 56.214, 55.580],
  ["M9", 56.214, 57.580],
  ["M9", 49.071, 43.580],
  ["M9", 49.071, 45.580],
  ["M9", 49.071, 47.580],
  ["M9", 49.071, 49.580],
  ["M9", 49.071, 51.580],
  ["M9", 49.071, 53.580],
  ["M9", 49.071, 55.580],
  ["M9", 49.071, 57.580],
  ["M9", 56.214, 93.580],
  ["M9", 56.214, 95.580],
  ["M9", 56.214, 97.580],
  ["M9", 56.214, 99.580],
  ["M9", 56.214, 101.580],
  ["M9", 56.214, 103.580],
  ["M9", 56.214, 105.580],
  ["M9", 56.214, 107.580],
  ["M9", 49.071, 93.580],
  ["M9", 49.071, 95.580],
  ["M9", 49.071, 97.580],
  ["M9", 49.071, 99.580],
  ["M9", 49.071, 101.580],
  ["M9", 49.071, 103.580],
  ["M9", 49.071, 105.580],
  ["M9", 49.071, 107.580],
  ["M9", 56.214, 143.580],
  ["M9", 56.214, 145.580],
  ["M9", 56.214, 147.580],
  ["M9", 56.214, 149.580],
  ["M9", 56.214, 151.580],
  ["M9", 56.214, 153.580],
  ["M9", 56.214, 155.580],
  ["M9", 56.214, 157.580],
  ["M9", 49.071, 143.580],
  ["M9", 49.071, 145.580],
  ["M9", 49.071, 147.580],
  ["M9", 49.071, 149.580],
  ["M9", 49.071, 151.580],
  ["M9", 49.071, 153.580],
  ["M9", 49.071, 155.580],
  ["M9", 49.071, 157.580],
  ["M9", 56.214, 193.580],
  ["M9", 56.214, 195.580],
  ["M9", 56.214, 197.580],
  ["M9", 56.214, 199.580],
  ["M9", 56.214, 201.580],
  ["M9", 56.214, 203.580],
  ["M9", 56.214, 205.580],
  ["M9", 56.214, 207.580],
  ["M9", 49.071, 193.580],
  ["M9", 49.071, 195.580],
  ["M9", 49.071, 197.580],
  ["M9", 49.071, 199.580],
  ["M9", 49.071, 201.580],
  ["M9", 49.071, 203.580],
  ["M9", 49.071, 205.580],
  ["M9", 49.071, 207.580],
  ["M9", 56.214, 243.580],
  ["M9", 56.214, 245.580],
  ["M9", 56.214, 247.580],
  ["M9", 56.214, 249.580],
  ["M9", 56.214, 251.580],
  ["M9", 56.214, 253.580],
  ["M9", 56.214, 255.580],
  ["M9", 56.214, 257.580],
  ["M9", 49.071, 243.580],
  ["M9", 49.071, 245.580],
  ["M9", 49.071, 247.580],
  ["M9", 49.071, 249.580],
  ["M9", 49.071, 251.580],
  ["M9", 49.071, 253.580],
  ["M9", 49.071, 255.580],
  ["M9", 49.071, 257.580],
  ["M9", 56.214, 293.580],
  ["M9", 56.214, 295.580],
  ["M9", 56.214, 297.580],
  ["M9", 56.214, 299.580],
  ["M9", 56.214, 301.580],
  ["M9", 56.214, 303.580],
  ["M9", 56.214, 305.580],
  ["M9", 56.214, 307.580],
  ["M9", 49.071, 293.580],
  ["M9", 49.071, 295.580],
  ["M9", 49.071, 297.580],
  ["M9", 49.071, 299.580],
  ["M9", 49.071, 301.580],
  ["M9", 49.071, 303.580],
  ["M9", 49.071, 305.580],
  ["M9", 49.071, 307.580],
  ["M9", 106.215, 2.071],
  ["M9", 106.215, 4.071],
  ["M9", 106.215, 6.071],
  ["M9", 106.215, 8.071],
  ["M9", 99.072, 2.071],
  ["M9", 99.072, 4.071],
  ["M9", 99.072, 6.071],
  ["M9", 99.072, 8.071],
  ["M9", 106.215, 43.580],
  ["M9", 106.215, 45.580],
  ["M9", 106.215, 47.580],
  ["M9", 106.215, 49.580],
  ["M9", 106.215, 51.580],
  ["M9", 106.215, 53.580],
  ["M9", 106.215, 55.580],
  ["M9", 106.215, 57.580],
  ["M9", 99.072, 43.580],
  ["M9", 99.072, 45.580],
  ["M9", 99.072, 47.580],
  ["M9", 99.072, 49.580],
  ["M9", 99.072, 51.580],
  ["M9", 99.072, 53.580],
  ["M9", 99.072, 55.580],
  ["M9", 99.072, 57.580],
  ["M9", 106.215, 93.580],
  ["M9", 106.215, 95.580],
  ["M9", 106.215, 97.580],
  ["M9", 106.215, 99.580],
  ["M9", 106.215, 101.580],
  ["M9", 106.215, 103.580],
  ["M9", 106.215, 105.580],
  ["M9", 106.215, 107.580],
  ["M9", 99.072, 93.580],
  ["M9", 99.072, 95.580],
  ["M9", 99.072, 97.580],
  ["M9", 99.072, 99.580],
  ["M9", 99.072, 101.580],
  ["M9", 99.072, 103.580],
  ["M9", 99.072, 105.580],
  ["M9", 99.072, 107.580],
  ["M9", 106.215, 143.580],
  ["M9", 106.215, 145.580],
  ["M9", 106.215, 147.580],
  ["M9", 106.215, 149.580],
  ["M9", 106.215, 151.580],
  ["M9", 106.215, 153.580],
  ["M9", 106.215, 155.580],
  ["M9", 106.215, 157.580],
  ["M9", 99.072, 143.580],
  ["M9", 99.072, 145.580],
  ["M9", 99.072, 147.580],
  ["M9", 99.072, 149.580],
  ["M9", 99.072, 151.580],
  ["M9", 99.072, 153.580],
  ["M9", 99.072, 155.580],
  ["M9", 99.072, 157.580],
  ["M9", 106.215, 193.580],
  ["M9", 106.215, 195.580],
  ["M9", 106.215, 197.580],
  ["M9", 106.215, 199.580],
  ["M9", 106.215, 201.580],
  ["M9", 106.215, 203.580],
  ["M9", 106.215, 205.580],
  ["M9", 106.215, 207.580],
  ["M9", 99.072, 193.580],
  ["M9", 99.072, 195.580],
  ["M9", 99.072, 197.580],
  ["M9", 99.072, 199.580],
  ["M9", 99.072, 201.580],
  ["M9", 99.072, 203.580],
  ["M9", 99.072, 205.580],
  ["M9", 99.072, 207.580],
  ["M9", 106.215, 243.580],
  ["M9", 106.215, 245.580],
  ["M9", 106.215, 247.580],
  ["M9", 106.215, 249.580],
  ["M9", 106.215, 251.580],
  ["M9", 106.215, 253.580],
  ["M9", 106.215, 255.580],
  ["M9", 106.215, 257.580],
  ["M9", 99.072, 243.580],
  ["M9", 99.072, 245.580],
  ["M9", 99.072, 247.580],
  ["M9", 99.072, 249.580],
  ["M9", 99.072, 251.580],
  ["M9", 99.072, 253.580],
  ["M9", 99.072, 255.580],
  ["M9", 99.072, 257.580],
  ["M9", 106.215, 293.580],
  ["M9", 106.215, 295.580],
  ["M9", 106.215, 297.580],
  ["M9", 106.215, 299.580],
  ["M9", 106.215, 301.580],
  ["M9", 106.215, 303.580],
  ["M9", 106.215, 305.580],
  ["M9", 106.215, 307.580],
  ["M9", 99.072, 293.580],
  ["M9", 99.072, 295.580],
  ["M9", 99.072, 297.580],
  ["M9", 99.072, 299.580],
  ["M9", 99.072, 301.580],
  ["M9", 99.072, 303.580],
  ["M9", 99.072, 305.580],
  ["M9", 99.072, 307.580],
  ["M9", 156.216, 2.071],
  ["M9", 156.216, 4.071],
  ["M9", 156.216, 6.071],
  ["M9", 156.216, 8.071],
  ["M9", 149.073, 2.071],
  ["M9", 149.073, 4.071],
  ["M9", 149.073, 6.071],
  ["M9", 149.073, 8.071],
  ["M9", 156.216, 43.580],
  ["M9", 156.216, 45.580],
  ["M9", 156.216, 47.580],
  ["M9", 156.216, 49.580],
  ["M9", 156.216, 51.580],
  ["M9", 156.216, 53.580],
  ["M9", 156.216, 55.580],
  ["M9", 156.216, 57.580],
  ["M9", 149.073, 43.580],
  ["M9", 149.073, 45.580],
  ["M9", 149.073, 47.580],
  ["M9", 149.073, 49.580],
  ["M9", 149.073, 51.580],
  ["M9", 149.073, 53.580],
  ["M9", 149.073, 55.580],
  ["M9", 149.073, 57.580],
  ["M9", 156.216, 93.580],
  ["M9", 156.216, 95.580],
  ["M9", 156.216, 97.580],
  ["M9", 156.216, 99.580],
  ["M9", 156.216, 101.580],
  ["M9", 156.216, 103.580],
  ["M9", 156.216, 105.580],
  ["M9", 156.216, 107.580],
  ["M9", 149.073, 93.580],
  ["M9", 149.073, 95.580],
  ["M9", 149.073, 97.580],
  ["M9", 149.073, 99.580],
  ["M9", 149.073, 101.580],
  ["M9", 149.073, 103.580],
  ["M9", 149.073, 105.580],
  ["M9", 149.073, 107.580],
  ["M9", 156.216, 143.580],
  ["M9", 156.216, 145.580],
  ["M9", 156.216, 147.580],
  ["M9", 156.216, 149.580],
  ["M9", 156.216, 151.580],
  ["M9", 156.216, 153.580],
  ["M9", 156.216, 155.580],
  ["M9", 156.216, 157.580],
  ["M9", 149.073, 143.580],
  ["M9", 149.073, 145.580],
  ["M9", 149.073, 147.580],
  ["M9", 149.073, 149.580],
  ["M9", 149.073, 151.580],
  ["M9", 149.073, 153.580],
  ["M9", 149.073, 155.580],
  ["M9", 149.073, 157.580],
  ["M9", 156.216, 193.580],
  ["M9", 156.216, 195.580],
  ["M9", 156.216, 197.580],
  ["M9", 156.216, 199.580],
  ["M9", 156.216, 201.580],
  ["M9", 156.216, 203.580],
  ["M9", 156.216, 205.580],
  ["M9", 156.216, 207.580],
  ["M9", 149.073, 193.580],
  ["M9", 149.073, 195.580],
  ["M9", 149.073, 197.580],
  ["M9", 149.073, 199.580],
  ["M9", 149.073, 201.580],
  ["M9", 149.073, 203.580],
  ["M9", 149.073, 205.580],
  ["M9", 149.073, 207.580],
  ["M9", 156.216, 243.580],
  ["M9", 156.216, 245.580],
  ["M9", 156.216, 247.580],
  ["M9", 156.216, 249.580],
  ["M9", 156.216, 251.580],
  ["M9", 156.216, 253.580],
  ["M9", 156.216, 255.580],
  ["M9", 156.216, 257.580],
  ["M9", 149.073, 243.580],
  ["M9", 149.073, 245.580],
  ["M9", 149.073, 247.580],
  ["M9", 149.073, 249.580],
  ["M9", 149.073, 251.580],
  ["M9", 149.073, 253.580],
  ["M9", 149.073, 255.580],
  ["M9", 149.073, 257.580],
  ["M9", 156.216, 293.580],
  ["M9", 156.216, 295.580],
  ["M9", 156.216, 297.580],
  ["M9", 156.216, 299.580],
  ["M9", 156.216, 301.580],
  ["M9", 156.216, 303.580],
  ["M9", 156.216, 305.580],
  ["M9", 156.216, 307.580],
  ["M9", 149.073, 293.580],
  ["M9", 149.073, 295.580],
  ["M9", 149.073, 297.580],
  ["M9", 149.073, 299.580],
  ["M9", 149.073, 301.580],
  ["M9", 149.073, 303.580],
  ["M9", 149.073, 305.580],
  ["M9", 149.073, 307.580],
  ["M9", 206.217, 2.071],
  ["M9", 206.217, 4.071],
  ["M9", 206.217, 6.071],
  ["M9", 206.217, 8.071],
  ["M9", 199.074, 2.071],
  ["M9", 199.074, 4.071],
  ["M9", 199.074, 6.071],
  ["M9", 199.074, 8.071],
  ["M9", 206.217, 43.580],
  ["M9", 206.217, 45.580],
  ["M9", 206.217, 47.580],
  ["M9", 206.217, 49.580],
  ["M9", 206.217, 51.580],
  ["M9", 206.217, 53.580],
  ["M9", 206.217, 55.580],
  ["M9", 206.217, 57.580],
  ["M9", 199.074, 43.580],
  ["M9", 199.074, 45.580],
  ["M9", 199.074, 47.580],
  ["M9", 199.074, 49.580],
  ["M9", 199.074, 51.580],
  ["M9", 199.074, 53.580],
  ["M9", 199.074, 55.580],
  ["M9", 199.074, 57.580],
  ["M9", 206.217, 93.580],
  ["M9", 206.217, 95.580],
  ["M9", 206.217, 97.580],
  ["M9", 206.217, 99.580],
  ["M9", 206.217, 101.580],
  ["M9", 206.217, 103.580],
  ["M9", 206.217, 105.580],
  ["M9", 206.217, 107.580],
  ["M9", 199.074, 93.580],
  ["M9", 199.074, 95.580],
  ["M9", 199.074, 97.580],
  ["M9", 199.074, 99.580],
  ["M9", 199.074, 101.580],
  ["M9", 199.074, 103.580],
  ["M9", 199.074, 105.580],
  ["M9", 199.074, 107.580],
  ["M9", 206.217, 143.580],
  ["M9", 206.217, 145.580],
  ["M9", 206.217, 147.580],
  ["M9", 206.217, 149.580],
  ["M9", 206.217, 151.580],
  ["M9", 206.217, 153.580],
  ["M9", 206.217, 155.580],
  ["M9", 206.217, 157.580],
  ["M9", 199.074, 143.580],
  ["M9", 199.074, 145.580],
  ["M9", 199.074, 147.580],
  ["M9", 199.074, 149.580],
  ["M9", 199.074, 151.580],
  ["M9", 199.074, 153.580],
  ["M9", 199.074, 155.580],
  ["M9", 199.074, 157.580],
  ["M9", 206.217, 193.580],
  ["M9", 206.217, 195.580],
  ["M9", 206.217, 197.580],
  ["M9", 206.217, 199.580],
  ["M9", 206.217, 201.580],
  ["M9", 206.217, 203.580],
  ["M9", 206.217, 205.580],
  ["M9", 206.217, 207.580],
  ["M9", 199.074, 193.580],
  ["M9", 199.074, 195.580],
  ["M9", 199.074, 197.580],
  ["M9", 199.074, 199.580],
  ["M9", 199.074, 201.580],
  ["M9", 199.074, 203.580],
  ["M9", 199.074, 205.580],
  ["M9", 199.074, 207.580],
  ["M9", 206.217, 243.580],
  ["M9", 206.217, 245.580],
  ["M9", 206.217, 247.580],
  ["M9", 206.217, 249.580],
  ["M9", 206.217, 251.580],
  ["M9", 206.217, 253.580],
  ["M9", 206.217, 255.580],
  ["M9", 206.217, 257.580],
  ["M9", 199.074, 243.580],
  ["M9", 199.074, 245.580],
  ["M9", 199.074, 247.580],
  ["M9", 199.074, 249.580],
  ["M9", 199.074, 251.580],
  ["M9", 199.074, 253.580],
  ["M9", 199.074, 255.580],
  ["M9", 199.074, 257.580],
  ["M9", 206.217, 293.580],
  ["M9", 206.217, 295.580],
  ["M9", 206.217, 297.580],
  ["M9", 206.217, 299.580],
  ["M9", 206.217, 301.580],
  ["M9", 206.217, 303.580],
  ["M9", 206.217, 305.580],
  ["M9", 206.217, 307.580],
  ["M9", 199.074, 293.580],
  ["M9", 199.074, 295.580],
  ["M9", 199.074, 297.580],
  ["M9", 199.074, 299.580],
  ["M9", 199.074, 301.580],
  ["M9", 199.074, 303.580],
  ["M9", 199.074, 305.580],
  ["M9", 199.074, 307.580],
  ["M9", 256.218, 2.071],
  ["M9", 256.218, 4.071],
  ["M9", 256.218, 6.071],
  ["M9", 256.218, 8.071],
  ["M9", 249.075, 2.071],
  ["M9", 249.075, 4.071],
  ["M9", 249.075, 6.071],
  ["M9", 249.075, 8.071],
  ["M9", 256.218, 43.580],
  ["M9", 256.218, 45.580],
  ["M9", 256.218, 47.580],
  ["M9", 256.218, 49.580],
  ["M9", 256.218, 51.580],
  ["M9", 256.218, 53.580],
  ["M9", 256.218, 55.580],
  ["M9", 256.218, 57.580],
  ["M9", 249.075, 43.580],
  ["M9", 249.075, 45.580],
  ["M9", 249.075, 47.580],
  ["M9", 249.075, 49.580],
  ["M9", 249.075, 51.580],
  ["M9", 249.075, 53.580],
  ["M9", 249.075, 55.580],
  ["M9", 249.075, 57.580],
  ["M9", 256.218, 93.580],
  ["M9", 256.218, 95.580],
  ["M9", 256.218, 97.580],
  ["M9", 256.218, 99.580],
  ["M9", 256.218, 101.580],
  ["M9", 256.218, 103.580],
  ["M9", 256.218, 105.580],
  ["M9", 256.218, 107.580],
  ["M9", 249.075, 93.580],
  ["M9", 249.075, 95.580],
  ["M9", 249.075, 97.580],
  ["M9", 249.075, 99.580],
  ["M9", 249.075, 101.580],
  ["M9", 249.075, 103.580],
  ["M9", 249.075, 105.580],
  ["M9", 249.075, 107.580],
  ["M9", 256.218, 143.580],
  ["M9", 256.218, 145.580],
  ["M9", 256.218, 147.580],
  ["M9", 256.218, 149.580],
  ["M9", 256.218, 151.580],
  ["M9", 256.218, 153.580],
  ["M9", 256.218, 155.580],
  ["M9", 256.218, 157.580],
  ["M9", 249.075, 143.580],
  ["M9", 249.075, 145.580],
  ["M9", 249.075, 147.580],
  ["M9", 249.075, 149.580],
  ["M9", 249.075, 151.580],
  ["M9", 249.075, 153.580],
  ["M9", 249.075, 155.580],
  ["M9", 249.075, 157.580],
  ["M9", 256.218, 193.580],
  ["M9", 256.218, 195.580],
  ["M9", 256.218, 197.580],
  ["M9", 256.218, 199.580],
  ["M9", 256.218, 201.580],
  ["M9", 256.218, 203.580],
  ["M9", 256.218, 205.580],
  ["M9", 256.218, 207.580],
  ["M9", 249.075, 193.580],
  ["M9", 249.075, 195.580],
  ["M9", 249.075, 197.580],
  ["M9", 249.075, 199.580],
  ["M9", 249.075, 201.580],
  ["M9", 249.075, 203.580],
  ["M9", 249.075, 205.580],
  ["M9", 249.075, 207.580],
  ["M9", 256.218, 243.580],
  ["M9", 256.218, 245.580],
  ["M9", 256.218, 247.580],
  ["M9", 256.218, 249.580],
  ["M9", 256.218, 251.580],
  ["M9", 256.218, 253.580],
  ["M9", 256.218, 255.580],
  ["M9", 256.218, 257.580],
  ["M9", 249.075, 243.580],
  ["M9", 249.075, 245.580],
  ["M9", 249.075, 247.580],
  ["M9", 249.075, 249.580],
  ["M9", 249.075, 251.580],
  ["M9", 249.075, 253.580],
  ["M9", 249.075, 255.580],
  ["M9", 249.075, 257.580],
  ["M9", 256.218, 293.580],
  ["M9", 256.218, 295.580],
  ["M9", 256.218, 297.580],
  ["M9", 256.218, 299.580],
  ["M9", 256.218, 301.580],
  ["M9", 256.218, 303.580],
  ["M9", 256.218, 305.580],
  ["M9", 256.218, 307.580],
  ["M9", 249.075, 293.580],
  ["M9", 249.075, 295.580],
  ["M9", 249.075, 297.580],
  ["M9", 249.075, 299.580],
  ["M9", 249.075, 301.580],
  ["M9", 249.075, 303.580],
  ["M9", 249.075, 305.580],
  ["M9", 249.075, 307.580],
  ["M9", 306.219, 2.071],
  ["M9", 306.219, 4.071],
  ["M9", 306.219, 6.071],
  ["M9", 306.219, 8.071],
  ["M9", 299.076, 2.071],
  ["M9", 299.076, 4.071],
  ["M9", 299.076, 6.071],
  ["M9", 299.076, 8.071],
  ["M9", 306.219, 43.580],
  ["M9", 306.219, 45.580],
  ["M9", 306.219, 47.580],
  ["M9", 306.219, 49.580],
  ["M9", 306.219, 51.580],
  ["M9", 306.219, 53.580],
  ["M9", 306.219, 55.580],
  ["M9", 306.219, 57.580],
  ["M9", 299.076, 43.580],
  ["M9", 299.076, 45.580],
  ["M9", 299.076, 47.580],
  ["M9", 299.076, 49.580],
  ["M9", 299.076, 51.580],
  ["M9", 299.076, 53.580],
  ["M9", 299.076, 55.580],
  ["M9", 299.076, 57.580],
  ["M9", 306.219, 93.580],
  ["M9", 306.219, 95.580],
  ["M9", 306.219, 97.580],
  ["M9", 306.219, 99.580],
  ["M9", 306.219, 101.580],
  ["M9", 306.219, 103.580],
  ["M9", 306.219, 105.580],
  ["M9", 306.219, 107.580],
  ["M9", 299.076, 93.580],
  ["M9", 299.076, 95.580],
  ["M9", 299.076, 97.580],
  ["M9", 299.076, 99.580],
  ["M9", 299.076, 101.580],
  ["M9", 299.076, 103.580],
  ["M9", 299.076, 105.580],
  ["M9", 299.076, 107.580],
  ["M9", 306.219, 143.580],
  ["M9", 306.219, 145.580],
  ["M9", 306.219, 147.580],
  ["M9", 306.219, 149.580],
  ["M9", 306.219, 151.580],
  ["M9", 306.219, 153.580],
  ["M9", 306.219, 155.580],
  ["M9", 306.219, 157.580],
  ["M9", 299.076, 143.580],
  ["M9", 299.076, 145.580],
  ["M9", 299.076, 147.580],
  ["M9", 299.076, 149.580],
  ["M9", 299.076, 151.580],
  ["M9", 299.076, 153.580],
  ["M9", 299.076, 155.580],
  ["M9", 299.076, 157.580],
  ["M9", 306.219, 193.580],
  ["M9", 306.219, 195.580],
  ["M9", 306.219, 197.580],
  ["M9", 306.219, 199.580],
  ["M9", 306.219, 201.580],
  ["M9", 306.219, 203.580],
  ["M9", 306.219, 205.580],
  ["M9", 306.219, 207.580],
  ["M9", 299.076, 193.580],
  ["M9", 299.076, 195.580],
  ["M9", 299.076, 197.580],
  ["M9", 299.076, 199.580],
  ["M9", 299.076, 201.580],
  ["M9", 299.076, 203.580],
  ["M9", 299.076, 205.580],
  ["M9", 299.076, 207.580],
  ["M9", 306.219, 243.580],
  ["M9", 306.219, 245.580],
  ["M9", 306.219, 247.580],
  ["M9", 306.219, 249.580],
  ["M9", 306.219, 251.580],
  ["M9", 306.219, 253.580],
  ["M9", 306.219, 255.580],
  ["M9", 306.219, 257.580],
  ["M9", 299.076, 243.580],
  ["M9", 299.076, 245.580],
  ["M9", 299.076, 247.580],
  ["M9", 299.076, 249.580],
  ["M9", 299.076, 251.580],
  ["M9", 299.076, 253.580],
  ["M9", 299.076, 255.580],
  ["M9", 299.076, 257.580],
  ["M9", 306.219, 293.580],
  ["M9", 306.219, 295.580],
  ["M9", 306.219, 297.580],
  ["M9", 306.219, 299.580],
  ["M9", 306.219, 301.580],
  ["M9", 306.219, 303.580],
  ["M9", 306.219, 305.580],
  ["M9", 306.219, 307.580],
  ["M9", 299.076, 293.580],
  ["M9", 299.076, 295.580],
  ["M9", 299.076, 297.580],
  ["M9", 299.076, 299.580],
  ["M9", 299.076, 301.580],
  ["M9", 299.076, 303.580],
  ["M9", 299.076, 305.580],
  ["M9", 299.076, 307.580],
]
sources.VSS = [
  ["M9", 31.214, 18.580],
  ["M9", 31.214, 20.580],
  ["M9", 31.214, 22.580],
  ["M9", 31.214, 24.580],
  ["M9", 31.214, 26.580],
  ["M9", 31.214, 28.580],
  ["M9", 31.214, 30.580],
  ["M9", 31.214, 32.580],
  ["M9", 24.071, 18.580],
  ["M9", 24.071, 20.580],
  ["M9", 24.071, 22.580],
  ["M9", 24.071, 24.580],
  ["M9", 24.071, 26.580],
  ["M9", 24.071, 28.580],
  ["M9", 24.071, 30.580],
  ["M9", 24.071, 32.580],
  ["M9", 31.214, 68.580],
  ["M9", 31.214, 70.580],
  ["M9", 31.214, 72.580],
  ["M9", 31.214, 74.580],
  ["M9", 31.214, 76.580],
  ["M9", 31.214, 78.580],
  ["M9", 31.214, 80.580],
  ["M9", 31.214, 82.580],
  ["M9", 24.071, 68.580],
  ["M9", 24.071, 70.580],
  ["M9", 24.071, 72.580],
  ["M9", 24.071, 74.580],
  ["M9", 24.071, 76.580],
  ["M9", 24.071, 78.580],
  ["M9", 24.071, 80.580],
  ["M9", 24.071, 82.580],
  ["M9", 31.214, 118.580],
  ["M9", 31.214, 120.580],
  ["M9", 31.214, 122.580],
  ["M9", 31.214, 124.580],
  ["M9", 31.214, 126.580],
  ["M9", 31.214, 128.580],
  ["M9", 31.214, 130.580],
  ["M9", 31.214, 132.580],
  ["M9", 24.071, 118.580],
  ["M9", 24.071, 120.580],
  ["M9", 24.071, 122.580],
  ["M9", 24.071, 124.580],
  ["M9", 24.071, 126.580],
  ["M9", 24.071, 128.580],
  ["M9", 24.071, 130.580],
  ["M9", 24.071, 132.580],
  ["M9", 31.214, 168.580],
  ["M9", 31.214, 170.580],
  ["M9", 31.214, 172.580],
  ["M9", 31.214, 174.580],
  ["M9", 31.214, 176.580],
  ["M9", 31.214, 178.580],
  ["M9", 31.214, 180.580],
  ["M9", 31.214, 182.580],
  ["M9", 24.071, 168.580],
  ["M9", 24.071, 170.580],
  ["M9", 24.071, 172.580],
  ["M9", 24.071, 174.580],
  ["M9", 24.071, 176.580],
  ["M9", 24.071, 178.580],
  ["M9", 24.071, 180.580],
  ["M9", 24.071, 182.580],
  ["M9", 31.214, 218.580],
  ["M9", 31.214, 220.580],
  ["M9", 31.214, 222.580],
  ["M9", 31.214, 224.580],
  ["M9", 31.214, 226.580],
  ["M9", 31.214, 228.580],
  ["M9", 31.214, 230.580],
  ["M9", 31.214, 232.580],
  ["M9", 24.071, 218.580],
  ["M9", 24.071, 220.580],
  ["M9", 24.071, 222.580],
  ["M9", 24.071, 224.580],
  ["M9", 24.071, 226.580],
  ["M9", 24.071, 228.580],
  ["M9", 24.071, 230.580],
  ["M9", 24.071, 232.580],
  ["M9", 31.214, 268.580],
  ["M9", 31.214, 270.580],
  ["M9", 31.214, 272.580],
  ["M9", 31.214, 274.580],
  ["M9", 31.214, 276.580],
  ["M9", 31.214, 278.580],
  ["M9", 31.214, 280.580],
  ["M9", 31.214, 282.580],
  ["M9", 24.071, 268.580],
  ["M9", 24.071, 270.580],
  ["M9", 24.071, 272.580],
  ["M9", 24.071, 274.580],
  ["M9", 24.071, 276.580],
  ["M9", 24.071, 278.580],
  ["M9", 24.071, 280.580],
  ["M9", 24.071, 282.580],
  ["M9", 31.214, 318.580],
  ["M9", 31.214, 320.580],
  ["M9", 31.214, 322.580],
  ["M9", 31.214, 324.580],
  ["M9", 24.071, 318.580],
  ["M9", 24.071, 320.580],
  ["M9", 24.071, 322.580],
  ["M9", 24.071, 324.580],
  ["M9", 81.215, 18.580],
  ["M9", 81.215, 20.580],
  ["M9", 81.215, 22.580],
  ["M9", 81.215, 24.580],
  ["M9", 81.215, 26.580],
  ["M9", 81.215, 28.580],
  ["M9", 81.215, 30.580],
  ["M9", 81.215, 32.580],
  ["M9", 74.072, 18.580],
  ["M9", 74.072, 20.580],
  ["M9", 74.072, 22.580],
  ["M9", 74.072, 24.580],
  ["M9", 74.072, 26.580],
  ["M9", 74.072, 28.580],
  ["M9", 74.072, 30.580],
  ["M9", 74.072, 32.580],
  ["M9", 81.215, 68.580],
  ["M9", 81.215, 70.580],
  ["M9", 81.215, 72.580],
  ["M9", 81.215, 74.580],
  ["M9", 81.215, 76.580],
  ["M9", 81.215, 78.580],
  ["M9", 81.215, 80.580],
  ["M9", 81.215, 82.580],
  ["M9", 74.072, 68.580],
  ["M9", 74.072, 70.580],
  ["M9", 74.072, 72.580],
  ["M9", 74.072, 74.580],
  ["M9", 74.072, 76.580],
  ["M9", 74.072, 78.580],
  ["M9", 74.072, 80.580],
  ["M9", 74.072, 82.580],
  ["M9", 81.215, 118.580],
  ["M9", 81.215, 120.580],
  ["M9", 81.215, 122.580],
  ["M9", 81.215, 124.580],
  ["M9", 81.215, 126.580],
  ["M9", 81.215, 128.580],
  ["M9", 81.215, 130.580],
  ["M9", 81.215, 132.580],
  ["M9", 74.072, 118.580],
  ["M9", 74.072, 120.580],
  ["M9", 74.072, 122.580],
  ["M9", 74.072, 124.580],
  ["M9", 74.072, 126.580],
  ["M9", 74.072, 128.580],
  ["M9", 74.072, 130.580],
  ["M9", 74.072, 132.580],
  ["M9", 81.215, 168.580],
  ["M9", 81.215, 170.580],
  ["M9", 81.215, 172.580],
  ["M9", 81.215, 174.580],
  ["M9", 81.215, 176.580],
  ["M9", 81.215, 178.580],
  ["M9", 81.215, 180.580],
  ["M9", 81.215, 182.580],
  ["M9", 74.072, 168.580],
  ["M9", 74.072, 170.580],
  ["M9", 74.072, 172.580],
  ["M9", 74.072, 174.580],
  ["M9", 74.072, 176.580],
  ["M9", 74.072, 178.580],
  ["M9", 74.072, 180.580],
  ["M9", 74.072, 182.580],
  ["M9", 81.215, 218.580],
  ["M9", 81.215, 220.580],
  ["M9", 81.215, 222.580],
  ["M9", 81.215, 224.580],
  ["M9", 81.215, 226.580],
  ["M9", 81.215, 228.580],
  ["M9", 81.215, 230.580],
  ["M9", 81.215, 232.580],
  ["M9", 74.072, 218.580],
  ["M9", 74.072, 220.580],
  ["M9", 74.072, 222.580],
  ["M9", 74.072, 224.580],
  ["M9", 74.072, 226.580],
  ["M9", 74.072, 228.580],
  ["M9", 74.072, 230.580],
  ["M9", 74.072, 232.580],
  ["M9", 81.215, 268.580],
  ["M9", 81.215, 270.580],
  ["M9", 81.215, 272.580],
  ["M9", 81.215, 274.580],
  ["M9", 81.215, 276.580],
  ["M9", 81.215, 278.580],
  ["M9", 81.215, 280.580],
  ["M9", 81.215, 282.580],
  ["M9", 74.072, 268.580],
  ["M9", 74.072, 270.580],
  ["M9", 74.072, 272.580],
  ["M9", 74.072, 274.580],
  ["M9", 74.072, 276.580],
  ["M9", 74.072, 278.580],
  ["M9", 74.072, 280.580],
  ["M9", 74.072, 282.580],
  ["M9", 81.215, 318.580],
  ["M9", 81.215, 320.580],
  ["M9", 81.215, 322.580],
  ["M9", 81.215, 324.580],
  ["M9", 74.072, 318.580],
  ["M9", 74.072, 320.580],
  ["M9", 74.072, 322.580],
  ["M9", 74.072, 324.580],
  ["M9", 131.216, 18.580],
  ["M9", 131.216, 20.580],
  ["M9", 131.216, 22.580],
  ["M9", 131.216, 24.580],
  ["M9", 131.216, 26.580],
  ["M9", 131.216, 28.580],
  ["M9", 131.216, 30.580],
  ["M9", 131.216, 32.580],
  ["M9", 124.073, 18.580],
  ["M9", 124.073, 20.580],
  ["M9", 124.073, 22.580],
  ["M9", 124.073, 24.580],
  ["M9", 124.073, 26.580],
  ["M9", 124.073, 28.580],
  ["M9", 124.073, 30.580],
  ["M9", 124.073, 32.580],
  ["M9", 131.216, 68.580],
  ["M9", 131.216, 70.580],
  ["M9", 131.216, 72.580],
  ["M9", 131.216, 74.580],
  ["M9", 131.216, 76.580],
  ["M9", 131.216, 78.580],
  ["M9", 131.216, 80.580],
  ["M9", 131.216, 82.580],
  ["M9", 124.073, 68.580],
  ["M9", 124.073, 70.580],
  ["M9", 124.073, 72.580],
  ["M9", 124.073, 74.580],
  ["M9", 124.073, 76.580],
  ["M9", 124.073, 78.580],
  ["M9", 124.073, 80.580],
  ["M9", 124.073, 82.580],
  ["M9", 131.216, 118.580],
  ["M9", 131.216, 120.580],
  ["M9", 131.216, 122.580],
  ["M9", 131.216, 124.580],
  ["M9", 131.216, 126.580],
  ["M9", 131.216, 128.580],
  ["M9", 131.216, 130.580],
  ["M9", 131.216, 132.580],
  ["M9", 124.073, 118.580],
  ["M9", 124.073, 120.580],
  ["M9", 124.073, 122.580],
  ["M9", 124.073, 124.580],
  ["M9", 124.073, 126.580],
  ["M9", 124.073, 128.580],
  ["M9", 124.073, 130.580],
  ["M9", 124.073, 132.580],
  ["M9", 131.216, 168.580],
  ["M9", 131.216, 170.580],
  ["M9", 131.216, 172.580],
  ["M9", 131.216, 174.580],
  ["M9", 131.216, 176.580],
  ["M9", 131.216, 178.580],
  ["M9", 131.216, 180.580],
  ["M9", 131.216, 182.580],
  ["M9", 124.073, 168.580],
  ["M9", 124.073, 170.580],
  ["M9", 124.073, 172.580],
  ["M9", 124.073, 174.580],
  ["M9", 124.073, 176.580],
  ["M9", 124.073, 178.580],
  ["M9", 124.073, 180.580],
  ["M9", 124.073, 182.580],
  ["M9", 131.216, 218.580],
  ["M9", 131.216, 220.580],
  ["M9", 131.216, 222.580],
  ["M9", 131.216, 224.580],
  ["M9", 131.216, 226.580],
  ["M9", 131.216, 228.580],
  ["M9", 131.216, 230.580],
  ["M9", 131.216, 232.580],
  ["M9", 124.073, 218.580],
  ["M9", 124.073, 220.580],
  ["M9", 124.073, 222.580],
  ["M9", 124.073, 224.580],
  ["M9", 124.073, 226.580],
  ["M9", 124.073, 228.580],
  ["M9", 124.073, 230.580],
  ["M9", 124.073, 232.580],
  ["M9", 131.216, 268.580],
  ["M9", 131.216, 270.580],
  ["M9", 131.216, 272.580],
  ["M9", 131.216, 274.580],
  ["M9", 131.216, 276.580],
  ["M9", 131.216, 278.580],
  ["M9", 131.216, 280.580],
  ["M9", 131.216, 282.580],
  ["M9", 124.073, 268.580],
  ["M9", 124.073, 270.580],
  ["M9", 124.073, 272.580],
  ["M9", 124.073, 274.580],
  ["M9", 124.073, 276.580],
  ["M9", 124.073, 278.580],
  ["M9", 124.073, 280.580],
  ["M9", 124.073, 282.580],
  ["M9", 131.216, 318.580],
  ["M9", 131.216, 320.580],
  ["M9", 131.216, 322.580],
  ["M9", 131.216, 324.580],
  ["M9", 124.073, 318.580],
  ["M9", 124.073, 320.580],
  ["M9", 124.073, 322.580],
  ["M9", 124.073, 324.580],
  ["M9", 181.217, 18.580],
  ["M9", 181.217, 20.580],
  ["M9", 181.217, 22.580],
  ["M9", 181.217, 24.580],
  ["M9", 181.217, 26.580],
  ["M9", 181.217, 28.580],
  ["M9", 181.217, 30.580],
  ["M9", 181.217, 32.580],
  ["M9", 174.074, 18.580],
  ["M9", 174.074, 20.580],
  ["M9", 174.074, 22.580],
  ["M9", 174.074, 24.580],
  ["M9", 174.074, 26.580],
  ["M9", 174.074, 28.580],
  ["M9", 174.074, 30.580],
  ["M9", 174.074, 32.580],
  ["M9", 181.217, 68.580],
  ["M9", 181.217, 70.580],
  ["M9", 181.217, 72.580],
  ["M9", 181.217, 74.580],
  ["M9", 181.217, 76.580],
  ["M9", 181.217, 78.580],
  ["M9", 181.217, 80.580],
  ["M9", 181.217, 82.580],
  ["M9", 174.074, 68.580],
  ["M9", 174.074, 70.580],
  ["M9", 174.074, 72.580],
  ["M9", 174.074, 74.580],
  ["M9", 174.074, 76.580],
  ["M9", 174.074, 78.580],
  ["M9", 174.074, 80.580],
  ["M9", 174.074, 82.580],
  ["M9", 181.217, 118.580],
  ["M9", 181.217, 120.580],
  ["M9", 181.217, 122.580],
  ["M9", 181.217, 124.580],
  ["M9", 181.217, 126.580],
  ["M9", 181.217, 128.580],
  ["M9", 181.217, 130.580],
  ["M9", 181.217, 132.580],
  ["M9", 174.074, 118.580],
  ["M9", 174.074, 120.580],
  ["M9", 174.074, 122.580],
  ["M9", 174.074, 124.580],
  ["M9", 174.074, 126.580],
  ["M9", 174.074, 128.580],
  ["M9", 174.074, 130.580],
  ["M9", 174.074, 132.580],
  ["M9", 181.217, 168.580],
  ["M9", 181.217, 170.580],
  ["M9", 181.217, 172.580],
  ["M9", 181.217, 174.580],
  ["M9", 181.217, 176.580],
  ["M9", 181.217, 178.580],
  ["M9", 181.217, 180.580],
  ["M9", 181.217, 182.580],
  ["M9", 174.074, 168.580],
  ["M9", 174.074, 170.580],
  ["M9", 174.074, 172.580],
  ["M9", 174.074, 174.580],
  ["M9", 174.074, 176.580],
  ["M9", 174.074, 178.580],
  ["M9", 174.074, 180.580],
  ["M9", 174.074, 182.580],
  ["M9", 181.217, 218.580],
  ["M9", 181.217, 220.580],
  ["M9", 181.217, 222.580],
  ["M9", 181.217, 224.580],
  ["M9", 181.217, 226.580],
  ["M9", 181.217, 228.580],
  ["M9", 181.217, 230.580],
  ["M9", 181.217, 232.580],
  ["M9", 174.074, 218.580],
  ["M9", 174.074, 220.580],
  ["M9", 174.074, 222.580],
  ["M9", 174.074, 224.580],
  ["M9", 174.074, 226.580],
  ["M9", 174.074, 228.580],
  ["M9", 174.074, 230.580],
  ["M9", 174.074, 232.580],
  ["M9", 181.217, 268.580],
  ["M9", 181.217, 270.580],
  ["M9", 181.217, 272.580],
  ["M9", 181.217, 274.580],
  ["M9", 181.217, 276.580],
  ["M9", 181.217, 278.580],
  ["M9", 181.217, 280.580],
  ["M9", 181.217, 282.580],
  ["M9", 174.074, 268.580],
  ["M9", 174.074, 270.580],
  ["M9", 174.074, 272.580],
  ["M9", 174.074, 274.580],
  ["M9", 174.074, 276.580],
  ["M9", 174.074, 278.580],
  ["M9", 174.074, 280.580],
  ["M9", 174.074, 282.580],
  ["M9", 181.217, 318.580],
  ["M9", 181.217, 320.580],
  ["M9", 181.217, 322.580],
  ["M9", 181.217, 324.580],
  ["M9", 174.074, 318.580],
  ["M9", 174.074, 320.580],
  ["M9", 174.074, 322.580],
  ["M9", 174.074, 324.580],
  ["M9", 231.218, 18.580],
  ["M9", 231.218, 20.580],
  ["M9", 231.218, 22.580],
  ["M9", 231.218, 24.580],
  ["M9", 231.218, 26.580],
  ["M9", 231.218, 28.580],
  ["M9", 231.218, 30.580],
  ["M9", 231.218, 32.580],
  ["M9", 224.075, 18.580],
  ["M9", 224.075, 20.580],
  ["M9", 224.075, 22.580],
  ["M9", 224.075, 24.580],
  ["M9", 224.075, 26.580],
  ["M9", 224.075, 28.580],
  ["M9", 224.075, 30.580],
  ["M9", 224.075, 32.580],
  ["M9", 231.218, 68.580],
  ["M9", 231.218, 70.580],
  ["M9", 231.218, 72.580],
  ["M9", 231.218, 74.580],
  ["M9", 231.218, 76.580],
  ["M9", 231.218, 78.580],
  ["M9", 231.218, 80.580],
  ["M9", 231.218, 82.580],
  ["M9", 224.075, 68.580],
  ["M9", 224.075, 70.580],
  ["M9", 224.075, 72.580],
  ["M9", 224.075, 74.580],
  ["M9", 224.075, 76.580],
  ["M9", 224.075, 78.580],
  ["M9", 224.075, 80.580],
  ["M9", 224.075, 82.580],
  ["M9", 231.218, 118.580],
  ["M9", 231.218, 120.580],
  ["M9", 231.218, 122.580],
  ["M9", 231.218, 124.580],
  ["M9", 231.218, 126.580],
  ["M9", 231.218, 128.580],
  ["M9", 231.218, 130.580],
  ["M9", 231.218, 132.580],
  ["M9", 224.075, 118.580],
  ["M9", 224.075, 120.580],
  ["M9", 224.075, 122.580],
  ["M9", 224.075, 124.580],
  ["M9", 224.075, 126.580],
  ["M9", 224.075, 128.580],
  ["M9", 224.075, 130.580],
  ["M9", 224.075, 132.580],
  ["M9", 231.218, 168.580],
  ["M9", 231.218, 170.580],
  ["M9", 231.218, 172.580],
  ["M9", 231.218, 174.580],
  ["M9", 231.218, 176.580],
  ["M9", 231.218, 178.580],
  ["M9", 231.218, 180.580],
  ["M9", 231.218, 182.580],
  ["M9", 224.075, 168.580],
  ["M9", 224.075, 170.580],
  ["M9", 224.075, 172.580],
  ["M9", 224.075, 174.580],
  ["M9", 224.075, 176.580],
  ["M9", 224.075, 178.580],
  ["M9", 224.075, 180.580],
  ["M9", 224.075, 182.580],
  ["M9", 231.218, 218.580],
  ["M9", 231.218, 220.580],
  ["M9", 231.218, 222.580],
  ["M9", 231.218, 224.580],
  ["M9", 231.218, 226.580],
  ["M9", 231.218, 228.580],
  ["M9", 231.218, 230.580],
  ["M9", 231.218, 232.580],
  ["M9", 224.075, 218.580],
  ["M9", 224.075, 220.580],
  ["M9", 224.075, 222.580],
  ["M9", 224.075, 224.580],
  ["M9", 224.075, 226.580],
  ["M9", 224.075, 228.580],
  ["M9", 224.075, 230.580],
  ["M9", 224.075, 232.580],
  ["M9", 231.218, 268.580],
  ["M9", 231.218, 270.580],
  ["M9", 231.218, 272.580],
  ["M9", 231.218, 274.580],
  ["M9", 231.218, 276.580],
  ["M9", 231.218, 278.580],
  ["M9", 231.218, 280.580],
  ["M9", 231.218, 282.580],
  ["M9", 224.075, 268.580],
  ["M9", 224.075, 270.580],
  ["M9", 224.075, 272.580],
  ["M9", 224.075, 274.580],
  ["M9", 224.075, 276.580],
  ["M9", 224.075, 278.580],
  ["M9", 224.075, 280.580],
  ["M9", 224.075, 282.580],
  ["M9", 231.218, 318.580],
  ["M9", 231.218, 320.580],
  ["M9", 231.218, 322.580],
  ["M9", 231.218, 324.580],
  ["M9", 224.075, 318.580],
  ["M9", 224.075, 320.580],
  ["M9", 224.075, 322.580],
  ["M9", 224.075, 324.580],
  ["M9", 281.219, 18.580],
  ["M9", 281.219, 20.580],
  ["M9", 281.219, 22.580],
  ["M9", 281.219, 24.580],
  ["M9", 281.219, 26.580],
  ["M9", 281.219, 28.580],
  ["M9", 281.219, 30.580],
  ["M9", 281.219, 32.580],
  ["M9", 274.076, 18.580],
  ["M9", 274.076, 20.580],
  ["M9", 274.076, 22.580],
  ["M9", 274.076, 24.580],
  ["M9", 274.076, 26.580],
  ["M9", 274.076, 28.580],
  ["M9", 274.076, 30.580],
  ["M9", 274.076, 32.580],
  ["M9", 281.219, 68.580],
  ["M9", 281.219, 70.580],
  ["M9", 281.219, 72.580],
  ["M9", 281.219, 74.580],
  ["M9", 281.219, 76.580],
  ["M9", 281.219, 78.580],
  ["M9", 281.219, 80.580],
  ["M9", 281.219, 82.580],
  ["M9", 274.076, 68.580],
  ["M9", 274.076, 70.580],
  ["M9", 274.076, 72.580],
  ["M9", 274.076, 74.580],
  ["M9", 274.076, 76.580],
  ["M9", 274.076, 78.580],
  ["M9", 274.076, 80.580],
  ["M9", 274.076, 82.580],
  ["M9", 281.219, 118.580],
  ["M9", 281.219, 120.580],
  ["M9", 281.219, 122.580],
  ["M9", 281.219, 124.580],
  ["M9", 281.219, 126.580],
  ["M9", 281.219, 128.580],
  ["M9", 281.219, 130.580],
  ["M9", 281.219, 132.580],
  ["M9", 274.076, 118.580],
  ["M9", 274.076, 120.580],
  ["M9", 274.076, 122.580],
  ["M9", 274.076, 124.580],
  ["M9", 274.076, 126.580],
  ["M9", 274.076, 128.580],
  ["M9", 274.076, 130.580],
  ["M9", 274.076, 132.580],
  ["M9", 281.219, 168.580],
  ["M9", 281.219, 170.580],
  ["M9", 281.219, 172.580],
  ["M9", 281.219, 174.580],
  ["M9", 281.219, 176.580],
  ["M9", 281.219, 178.580],
  ["M9", 281.219, 180.580],
  ["M9", 281.219, 182.580],
  ["M9", 274.076, 168.580],
  ["M9", 274.076, 170.580],
  ["M9", 274.076, 172.580],
  ["M9", 274.076, 174.580],
  ["M9", 274.076, 176.580],
  ["M9", 274.076, 178.580],
  ["M9", 274.076, 180.580],
  ["M9", 274.076, 182.580],
  ["M9", 281.219, 218.580],
  ["M9", 281.219, 220.580],
  ["M9", 281.219, 222.580],
  ["M9", 281.219, 224.580],
  ["M9", 281.219, 226.580],
  ["M9", 281.219, 228.580],
  ["M9", 281.219, 230.580],
  ["M9", 281.219, 232.580],
  ["M9", 274.076, 218.580],
  ["M9", 274.076, 220.580],
  ["M9", 274.076, 222.580],
  ["M9", 274.076, 224.580],
  ["M9", 274.076, 226.580],
  ["M9", 274.076, 228.580],
  ["M9", 274.076, 230.580],
  ["M9", 274.076, 232.580],
  ["M9", 281.219, 268.580],
  ["M9", 281.219, 270.580],
  ["M9", 281.219, 272.580],
  ["M9", 281.219, 274.580],
  ["M9", 281.219, 276.580],
  ["M9", 281.219, 278.580],
  ["M9", 281.219, 280.580],
  ["M9", 281.219, 282.580],
  ["M9", 274.076, 268.580],
  ["M9", 274.076, 270.580],
  ["M9", 274.076, 272.580],
  ["M9", 274.076, 274.580],
  ["M9", 274.076, 276.580],
  ["M9", 274.076, 278.580],
  ["M9", 274.076, 280.580],
  ["M9", 274.076, 282.580],
  ["M9", 281.219, 318.580],
  ["M9", 281.219, 320.580],
  ["M9", 281.219, 322.580],
  ["M9", 281.219, 324.580],
  ["M9", 274.076, 318.580],
  ["M9", 274.076, 320.580],
  ["M9", 274.076, 322.580],
  ["M9", 274.076, 324.580],
  ["M9", 324.077, 18.580],
  ["M9", 324.077, 20.580],
  ["M9", 324.077, 22.580],
  ["M9", 324.077, 24.580],
  ["M9", 324.077, 26.580],
  ["M9", 324.077, 28.580],
  ["M9", 324.077, 30.580],
  ["M9", 324.077, 32.580],
  ["M9", 324.077, 68.580],
  ["M9", 324.077, 70.580],
  ["M9", 324.077, 72.580],
  ["M9", 324.077, 74.580],
  ["M9", 324.077, 76.580],
  ["M9", 324.077, 78.580],
  ["M9", 324.077, 80.580],
  ["M9", 324.077, 82.580],
  ["M9", 324.077, 118.580],
  ["M9", 324.077, 120.580],
  ["M9", 324.077, 122.580],
  ["M9", 324.077, 124.580],
  ["M9", 324.077, 126.580],
  ["M9", 324.077, 128.580],
  ["M9", 324.077, 130.580],
  ["M9", 324.077, 132.580],
  ["M9", 324.077, 168.580],
  ["M9", 324.077, 170.580],
  ["M9", 324.077, 172.580],
  ["M9", 324.077, 174.580],
  ["M9", 324.077, 176.580],
  ["M9", 324.077, 178.580],
  ["M9", 324.077, 180.580],
  ["M9", 324.077, 182.580],
  ["M9", 324.077, 218.580],
  ["M9", 324.077, 220.580],
  ["M9", 324.077, 222.580],
  ["M9", 324.077, 224.580],
  ["M9", 324.077, 226.580],
  ["M9", 324.077, 228.580],
  ["M9", 324.077, 230.580],
  ["M9", 324.077, 232.580],
  ["M9", 324.077, 268.580],
  ["M9", 324.077, 270.580],
  ["M9", 324.077, 272.580],
  ["M9", 324.077, 274.580],
  ["M9", 324.077, 276.580],
  ["M9", 324.077, 278.580],
  ["M9", 324.077, 280.580],
  ["M9", 324.077, 282.580],
  ["M9", 324.077, 318.580],
  ["M9", 324.077, 320.580],
  ["M9", 324.077, 322.580],
  ["M9", 324.077, 324.580],
]

[[corner]]
name = "SS"
lib = ["build/lib/asap7sc7p5t_*_SS.lib.gz"]

[[corner]]
name = "TT"
lib = ["build/lib/asap7sc7p5t_*_TT.lib.gz"]

[[corner]]
name = "FF"
lib = ["build/lib/asap7sc7p5t_*_FF.lib.gz"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Scan chains in the functional mode: core chains on clk_core, chain 19 on clk_reg
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Shift mode keeps the functional port budgets on the stream and register ports
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop reset synchronizer in its own clock domain"

# The register map's writable fields are at most twelve bits wide
[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "CONTROL, INJECT and COMPRESSED_LIMIT hold bits 11 to 0 at most and the counters clear on any write, so no register reads write data bits 31 to 12"

# Register port handshake between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.core_request", "u_csr.acknowledge", "u_csr.core_in_reset"]
reason = "the four-phase request and acknowledge levels and the core's reset status, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regport.core_address", "u_regport.core_write", "u_regport.core_wdata"]
reason = "address, direction and write data are held stable while the request is up, and the core uses them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response_rdata"]
to = ["u_regport.reg_rdata"]
reason = "read data change only when the core takes a request and have no reset, so they hold from the core's acknowledge until the register side captures them after its synchronized acknowledge, also when a core reset starts in between"
