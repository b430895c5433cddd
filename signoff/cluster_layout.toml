# Keelback-CMP cluster: the layout settings, corners, macros, ports and crossings that both speed grades
# and revision B sign off

# Feed points along the M9 straps under each 16 um bump pad, written by the cluster's IR run
[power]
sources.VDD = [
  ["M9", 28.947, 2.071],
  ["M9", 28.947, 4.071],
  ["M9", 28.947, 6.071],
  ["M9", 28.947, 8.071],
  ["M9", 21.804, 2.071],
  ["M9", 21.804, 4.071],
  ["M9", 21.804, 6.071],
  ["M9", 21.804, 8.071],
  ["M9", 28.947, 43.580],
  ["M9", 28.947, 45.580],
  ["M9", 28.947, 47.580],
  ["M9", 28.947, 49.580],
  ["M9", 28.947, 51.580],
  ["M9", 28.947, 53.580],
  ["M9", 28.947, 55.580],
  ["M9", 28.947, 57.580],
  ["M9", 21.804, 43.580],
  ["M9", 21.804, 45.580],
  ["M9", 21.804, 47.580],
  ["M9", 21.804, 49.580],
  ["M9", 21.804, 51.580],
  ["M9", 21.804, 53.580],
  ["M9", 21.804, 55.580],
  ["M9", 21.804, 57.580],
  ["M9", 28.947, 93.580],
  ["M9", 28.947, 95.580],
  ["M9", 28.947, 97.580],
  ["M9", 28.947, 99.580],
  ["M9", 28.947, 101.580],
  ["M9", 28.947, 103.580],
  ["M9", 28.947, 105.580],
  ["M9", 28.947, 107.580],
  ["M9", 21.804, 93.580],
  ["M9", 21.804, 95.580],
  ["M9", 21.804, 97.580],
  ["M9", 21.804, 99.580],
  ["M9", 21.804, 101.580],
  ["M9", 21.804, 103.580],
  ["M9", 21.804, 105.580],
  ["M9", 21.804, 107.580],
  ["M9", 28.947, 143.580],
  ["M9", 28.947, 145.580],
  ["M9", 28.947, 147.580],
  ["M9", 28.947, 149.580],
  ["M9", 28.947, 151.580],
  ["M9", 28.947, 153.580],
  ["M9", 28.947, 155.580],
  ["M9", 28.947, 157.580],
  ["M9", 21.804, 143.580],
  ["M9", 21.804, 145.580],
  ["M9", 21.804, 147.580],
  ["M9", 21.804, 149.580],
  ["M9", 21.804, 151.580],
  ["M9", 21.804, 153.580],
  ["M9", 21.804, 155.580],
  ["M9", 21.804, 157.580],
  ["M9", 28.947, 193.580],
  ["M9", 28.947, 195.580],
  ["M9", 28.947, 197.580],
  ["M9", 28.947, 199.580],
  ["M9", 28.947, 201.580],
  ["M9", 28.947, 203.580],
  ["M9", 28.947, 205.580],
  ["M9", 28.947, 207.580],
  ["M9", 21.804, 193.580],
  ["M9", 21.804, 195.580],
  ["M9", 21.804, 197.580],
  ["M9", 21.804, 199.580],
  ["M9", 21.804, 201.580],
  ["M9", 21.804, 203.580],
  ["M9", 21.804, 205.580],
  ["M9", 21.804, 207.580],
  ["M9", 28.947, 243.580],
  ["M9", 28.947, 245.580],
  ["M9", 28.947, 247.580],
  ["M9", 28.947, 249.580],
  ["M9", 28.947, 251.580],
  ["M9", 28.947, 253.580],
  ["M9", 28.947, 255.580],
  ["M9", 28.947, 257.580],
  ["M9", 21.804, 243.580],
  ["M9", 21.804, 245.580],
  ["M9", 21.804, 247.580],
  ["M9", 21.804, 249.580],
  ["M9", 21.804, 251.580],
  ["M9", 21.804, 253.580],
  ["M9", 21.804, 255.580],
  ["M9", 21.804, 257.580],
  ["M9", 28.947, 293.580],
  ["M9", 28.947, 295.580],
  ["M9", 28.947, 297.580],
  ["M9", 28.947, 299.580],
  ["M9", 28.947, 301.580],
  ["M9", 28.947, 303.580],
  ["M9", 28.947, 305.580],
  ["M9", 28.947, 307.580],
  ["M9", 21.804, 293.580],
  ["M9", 21.804, 295.580],
  ["M9", 21.804, 297.580],
  ["M9", 21.804, 299.580],
  ["M9", 21.804, 301.580],
  ["M9", 21.804, 303.580],
  ["M9", 21.804, 305.580],
  ["M9", 21.804, 307.580],
  ["M9", 78.948, 2.071],
  ["M9", 78.948, 4.071],
  ["M9", 78.948, 6.071],
  ["M9", 78.948, 8.071],
  ["M9", 71.805, 2.071],
  ["M9", 71.805, 4.071],
  ["M9", 71.805, 6.071],
  ["M9", 71.805, 8.071],
  ["M9", 78.948, 43.580],
  ["M9", 78.948, 45.580],
  ["M9", 78.948, 47.580],
  ["M9", 78.948, 49.580],
  ["M9", 78.948, 51.580],
  ["M9", 78.948, 53.580],
  ["M9", 78.948, 55.580],
  ["M9", 78.948, 57.580],
  ["M9", 71.805, 43.580],
  ["M9", 71.805, 45.580],
  ["M9", 71.805, 47.580],
  ["M9", 71.805, 49.580],
  ["M9", 71.805, 51.580],
  ["M9", 71.805, 53.580],
  ["M9", 71.805, 55.580],
  ["M9", 71.805, 57.580],
  ["M9", 78.948, 93.580],
  ["M9", 78.948, 95.580],
  ["M9", 78.948, 97.580],
  ["M9", 78.948, 99.580],
  ["M9", 78.948, 101.580],
  ["M9", 78.948, 103.580],
  ["M9", 78.948, 105.580],
  ["M9", 78.948, 107.580],
  ["M9", 71.805, 93.580],
  ["M9", 71.805, 95.580],
  ["M9", 71.805, 97.580],
  ["M9", 71.805, 99.580],
  ["M9", 71.805, 101.580],
  ["M9", 71.805, 103.580],
  ["M9", 71.805, 105.580],
  ["M9", 71.805, 107.580],
  ["M9", 78.948, 143.580],
  ["M9", 78.948, 145.580],
  ["M9", 78.948, 147.580],
  ["M9", 78.948, 149.580],
  ["M9", 78.948, 151.580],
  ["M9", 78.948, 153.580],
  ["M9", 78.948, 155.580],
  ["M9", 78.948, 157.580],
  ["M9", 71.805, 143.580],
  ["M9", 71.805, 145.580],
  ["M9", 71.805, 147.580],
  ["M9", 71.805, 149.580],
  ["M9", 71.805, 151.580],
  ["M9", 71.805, 153.580],
  ["M9", 71.805, 155.580],
  ["M9", 71.805, 157.580],
  ["M9", 78.948, 193.580],
  ["M9", 78.948, 195.580],
  ["M9", 78.948, 197.580],
  ["M9", 78.948, 199.580],
  ["M9", 78.948, 201.580],
  ["M9", 78.948, 203.580],
  ["M9", 78.948, 205.580],
  ["M9", 78.948, 207.580],
  ["M9", 71.805, 193.580],
  ["M9", 71.805, 195.580],
  ["M9", 71.805, 197.580],
  ["M9", 71.805, 199.580],
  ["M9", 71.805, 201.580],
  ["M9", 71.805, 203.580],
  ["M9", 71.805, 205.580],
  ["M9", 71.805, 207.580],
  ["M9", 78.948, 243.580],
  ["M9", 78.948, 245.580],
  ["M9", 78.948, 247.580],
  ["M9", 78.948, 249.580],
  ["M9", 78.948, 251.580],
  ["M9", 78.948, 253.580],
  ["M9", 78.948, 255.580],
  ["M9", 78.948, 257.580],
  ["M9", 71.805, 243.580],
  ["M9", 71.805, 245.580],
  ["M9", 71.805, 247.580],
  ["M9", 71.805, 249.580],
  ["M9", 71.805, 251.580],
  ["M9", 71.805, 253.580],
  ["M9", 71.805, 255.580],
  ["M9", 71.805, 257.580],
  ["M9", 78.948, 293.580],
  ["M9", 78.948, 295.580],
  ["M9", 78.948, 297.580],
  ["M9", 78.948, 299.580],
  ["M9", 78.948, 301.580],
  ["M9", 78.948, 303.580],
  ["M9", 78.948, 305.580],
  ["M9", 78.948, 307.580],
  ["M9", 71.805, 293.580],
  ["M9", 71.805, 295.580],
  ["M9", 71.805, 297.580],
  ["M9", 71.805, 299.580],
  ["M9", 71.805, 301.580],
  ["M9", 71.805, 303.580],
  ["M9", 71.805, 305.580],
  ["M9", 71.805, 307.580],
  ["M9", 128.949, 2.071],
  ["M9", 128.949, 4.071],
  ["M9", 128.949, 6.071],
  ["M9", 128.949, 8.071],
  ["M9", 121.806, 2.071],
  ["M9", 121.806, 4.071],
  ["M9", 121.806, 6.071],
  ["M9", 121.806, 8.071],
  ["M9", 128.949, 43.580],
  ["M9", 128.949, 45.580],
  ["M9", 128.949, 47.580],
  ["M9", 128.949, 49.580],
  ["M9", 128.949, 51.580],
  ["M9", 128.949, 53.580],
  ["M9", 128.949, 55.580],
  ["M9", 128.949, 57.580],
  ["M9", 121.806, 43.580],
  ["M9", 121.806, 45.580],
  ["M9", 121.806, 47.580],
  ["M9", 121.806, 49.580],
  ["M9", 121.806, 51.580],
  ["M9", 121.806, 53.580],
  ["M9", 121.806, 55.580],
  ["M9", 121.806, 57.580],
  ["M9", 128.949, 93.580],
  ["M9", 128.949, 95.580],
  ["M9", 128.949, 97.580],
  ["M9", 128.949, 99.580],
  ["M9", 128.949, 101.580],
  ["M9", 128.949, 103.580],
  ["M9", 128.949, 105.580],
  ["M9", 128.949, 107.580],
  ["M9", 121.806, 93.580],
  ["M9", 121.806, 95.580],
  ["M9", 121.806, 97.580],
  ["M9", 121.806, 99.580],
  ["M9", 121.806, 101.580],
  ["M9", 121.806, 103.580],
  ["M9", 121.806, 105.580],
  ["M9", 121.806, 107.580],
  ["M9", 128.949, 143.580],
  ["M9", 128.949, 145.580],
  ["M9", 128.949, 147.580],
  ["M9", 128.949, 149.580],
  ["M9", 128.949, 151.580],
  ["M9", 128.949, 153.580],
  ["M9", 128.949, 155.580],
  ["M9", 128.949, 157.580],
  ["M9", 121.806, 143.580],
  ["M9", 121.806, 145.580],
  ["M9", 121.806, 147.580],
  ["M9", 121.806, 149.580],
  ["M9", 121.806, 151.580],
  ["M9", 121.806, 153.580],
  ["M9", 121.806, 155.580],
  ["M9", 121.806, 157.580],
  ["M9", 128.949, 193.580],
  ["M9", 128.949, 195.580],
  ["M9", 128.949, 197.580],
  ["M9", 128.949, 199.580],
  ["M9", 128.949, 201.580],
  ["M9", 128.949, 203.580],
  ["M9", 128.949, 205.580],
  ["M9", 128.949, 207.580],
  ["M9", 121.806, 193.580],
  ["M9", 121.806, 195.580],
  ["M9", 121.806, 197.580],
  ["M9", 121.806, 199.580],
  ["M9", 121.806, 201.580],
  ["M9", 121.806, 203.580],
  ["M9", 121.806, 205.580],
  ["M9", 121.806, 207.580],
  ["M9", 128.949, 243.580],
  ["M9", 128.949, 245.580],
  ["M9", 128.949, 247.580],
  ["M9", 128.949, 249.580],
  ["M9", 128.949, 251.580],
  ["M9", 128.949, 253.580],
  ["M9", 128.949, 255.580],
  ["M9", 128.949, 257.580],
  ["M9", 121.806, 243.580],
  ["M9", 121.806, 245.580],
  ["M9", 121.806, 247.580],
  ["M9", 121.806, 249.580],
  ["M9", 121.806, 251.580],
  ["M9", 121.806, 253.580],
  ["M9", 121.806, 255.580],
  ["M9", 121.806, 257.580],
  ["M9", 128.949, 293.580],
  ["M9", 128.949, 295.580],
  ["M9", 128.949, 297.580],
  ["M9", 128.949, 299.580],
  ["M9", 128.949, 301.580],
  ["M9", 128.949, 303.580],
  ["M9", 128.949, 305.580],
  ["M9", 128.949, 307.580],
  ["M9", 121.806, 293.580],
  ["M9", 121.806, 295.580],
  ["M9", 121.806, 297.580],
  ["M9", 121.806, 299.580],
  ["M9", 121.806, 301.580],
  ["M9", 121.806, 303.580],
  ["M9", 121.806, 305.580],
  ["M9", 121.806, 307.580],
  ["M9", 178.950, 2.071],
  ["M9", 178.950, 4.071],
  ["M9", 178.950, 6.071],
  ["M9", 178.950, 8.071],
  ["M9", 171.807, 2.071],
  ["M9", 171.807, 4.071],
  ["M9", 171.807, 6.071],
  ["M9", 171.807, 8.071],
  ["M9", 178.950, 43.580],
  ["M9", 178.950, 45.580],
  ["M9", 178.950, 47.580],
  ["M9", 178.950, 49.580],
  ["M9", 178.950, 51.580],
  ["M9", 178.950, 53.580],
  ["M9", 178.950, 55.580],
  ["M9", 178.950, 57.580],
  ["M9", 171.807, 43.580],
  ["M9", 171.807, 45.580],
  ["M9", 171.807, 47.580],
  ["M9", 171.807, 49.580],
  ["M9", 171.807, 51.580],
  ["M9", 171.807, 53.580],
  ["M9", 171.807, 55.580],
  ["M9", 171.807, 57.580],
  ["M9", 178.950, 93.580],
  ["M9", 178.950, 95.580],
  ["M9", 178.950, 97.580],
  ["M9", 178.950, 99.580],
  ["M9", 178.950, 101.580],
  ["M9", 178.950, 103.580],
  ["M9", 178.950, 105.580],
  ["M9", 178.950, 107.580],
  ["M9", 171.807, 93.580],
  ["M9", 171.807, 95.580],
  ["M9", 171.807, 97.580],
  ["M9", 171.807, 99.580],
  ["M9", 171.807, 101.580],
  ["M9", 171.807, 103.580],
  ["M9", 171.807, 105.580],
  ["M9", 171.807, 107.580],
  ["M9", 178.950, 143.580],
  ["M9", 178.950, 145.580],
  ["M9", 178.950, 147.580],
  ["M9", 178.950, 149.580],
  ["M9", 178.950, 151.580],
  ["M9", 178.950, 153.580],
  ["M9", 178.950, 155.580],
  ["M9", 178.950, 157.580],
  ["M9", 171.807, 143.580],
  ["M9", 171.807, 145.580],
  ["M9", 171.807, 147.580],
  ["M9", 171.807, 149.580],
  ["M9", 171.807, 151.580],
  ["M9", 171.807, 153.580],
  ["M9", 171.807, 155.580],
  ["M9", 171.807, 157.580],
  ["M9", 178.950, 193.580],
  ["M9", 178.950, 195.580],
  ["M9", 178.950, 197.580],
  ["M9", 178.950, 199.580],
  ["M9", 178.950, 201.580],
  ["M9", 178.950, 203.580],
  ["M9", 178.950, 205.580],
  ["M9", 178.950, 207.580],
  ["M9", 171.807, 193.580],
  ["M9", 171.807, 195.580],
  ["M9", 171.807, 197.580],
  ["M9", 171.807, 199.580],
  ["M9", 171.807, 201.580],
  ["M9", 171.807, 203.580],
  ["M9", 171.807, 205.580],
  ["M9", 171.807, 207.580],
  ["M9", 178.950, 243.580],
  ["M9", 178.950, 245.580],
  ["M9", 178.950, 247.580],
  ["M9", 178.950, 249.580],
  ["M9", 178.950, 251.580],
  ["M9", 178.950, 253.580],
  ["M9", 178.950, 255.580],
  ["M9", 178.950, 257.580],
  ["M9", 171.807, 243.580],
  ["M9", 171.807, 245.580],
  ["M9", 171.807, 247.580],
  ["M9", 171.807, 249.580],
  ["M9", 171.807, 251.580],
  ["M9", 171.807, 253.580],
  ["M9", 171.807, 255.580],
  ["M9", 171.807, 257.580],
  ["M9", 178.950, 293.580],
  ["M9", 178.950, 295.580],
  ["M9", 178.950, 297.580],
  ["M9", 178.950, 299.580],
  ["M9", 178.950, 301.580],
  ["M9", 178.950, 303.580],
  ["M9", 178.950, 305.580],
  ["M9", 178.950, 307.580],
  ["M9", 171.807, 293.580],
  ["M9", 171.807, 295.580],
  ["M9", 171.807, 297.580],
  ["M9", 171.807, 299.580],
  ["M9", 171.807, 301.580],
  ["M9", 171.807, 303.580],
  ["M9", 171.807, 305.580],
  ["M9", 171.807, 307.580],
  ["M9", 228.951, 2.071],
  ["M9", 228.951, 4.071],
  ["M9", 228.951, 6.071],
  ["M9", 228.951, 8.071],
  ["M9", 221.808, 2.071],
  ["M9", 221.808, 4.071],
  ["M9", 221.808, 6.071],
  ["M9", 221.808, 8.071],
  ["M9", 228.951, 43.580],
  ["M9", 228.951, 45.580],
  ["M9", 228.951, 47.580],
  ["M9", 228.951, 49.580],
  ["M9", 228.951, 51.580],
  ["M9", 228.951, 53.580],
  ["M9", 228.951, 55.580],
  ["M9", 228.951, 57.580],
  ["M9", 221.808, 43.580],
  ["M9", 221.808, 45.580],
  ["M9", 221.808, 47.580],
  ["M9", 221.808, 49.580],
  ["M9", 221.808, 51.580],
  ["M9", 221.808, 53.580],
  ["M9", 221.808, 55.580],
  ["M9", 221.808, 57.580],
  ["M9", 228.951, 93.580],
  ["M9", 228.951, 95.580],
  ["M9", 228.951, 97.580],
  ["M9", 228.951, 99.580],
  ["M9", 228.951, 101.580],
  ["M9", 228.951, 103.580],
  ["M9", 228.951, 105.580],
  ["M9", 228.951, 107.580],
  ["M9", 221.808, 93.580],
  ["M9", 221.808, 95.580],
  ["M9", 221.808, 97.580],
  ["M9", 221.808, 99.580],
  ["M9", 221.808, 101.580],
  ["M9", 221.808, 103.580],
  ["M9", 221.808, 105.580],
  ["M9", 221.808, 107.580],
  ["M9", 228.951, 143.580],
  ["M9", 228.951, 145.580],
  ["M9", 228.951, 147.580],
  ["M9", 228.951, 149.580],
  ["M9", 228.951, 151.580],
  ["M9", 228.951, 153.580],
  ["M9", 228.951, 155.580],
  ["M9", 228.951, 157.580],
  ["M9", 221.808, 143.580],
  ["M9", 221.808, 145.580],
  ["M9", 221.808, 147.580],
  ["M9", 221.808, 149.580],
  ["M9", 221.808, 151.580],
  ["M9", 221.808, 153.580],
  ["M9", 221.808, 155.580],
  ["M9", 221.808, 157.580],
  ["M9", 228.951, 193.580],
  ["M9", 228.951, 195.580],
  ["M9", 228.951, 197.580],
  ["M9", 228.951, 199.580],
  ["M9", 228.951, 201.580],
  ["M9", 228.951, 203.580],
  ["M9", 228.951, 205.580],
  ["M9", 228.951, 207.580],
  ["M9", 221.808, 193.580],
  ["M9", 221.808, 195.580],
  ["M9", 221.808, 197.580],
  ["M9", 221.808, 199.580],
  ["M9", 221.808, 201.580],
  ["M9", 221.808, 203.580],
  ["M9", 221.808, 205.580],
  ["M9", 221.808, 207.580],
  ["M9", 228.951, 243.580],
  ["M9", 228.951, 245.580],
  ["M9", 228.951, 247.580],
  ["M9", 228.951, 249.580],
  ["M9", 228.951, 251.580],
  ["M9", 228.951, 253.580],
  ["M9", 228.951, 255.580],
  ["M9", 228.951, 257.580],
  ["M9", 221.808, 243.580],
  ["M9", 221.808, 245.580],
  ["M9", 221.808, 247.580],
  ["M9", 221.808, 249.580],
  ["M9", 221.808, 251.580],
  ["M9", 221.808, 253.580],
  ["M9", 221.808, 255.580],
  ["M9", 221.808, 257.580],
  ["M9", 228.951, 293.580],
  ["M9", 228.951, 295.580],
  ["M9", 228.951, 297.580],
  ["M9", 228.951, 299.580],
  ["M9", 228.951, 301.580],
  ["M9", 228.951, 303.580],
  ["M9", 228.951, 305.580],
  ["M9", 228.951, 307.580],
  ["M9", 221.808, 293.580],
  ["M9", 221.808, 295.580],
  ["M9", 221.808, 297.580],
  ["M9", 221.808, 299.580],
  ["M9", 221.808, 301.580],
  ["M9", 221.808, 303.580],
  ["M9", 221.808, 305.580],
  ["M9", 221.808, 307.580],
  ["M9", 278.952, 2.071],
  ["M9", 278.952, 4.071],
  ["M9", 278.952, 6.071],
  ["M9", 278.952, 8.071],
  ["M9", 271.809, 2.071],
  ["M9", 271.809, 4.071],
  ["M9", 271.809, 6.071],
  ["M9", 271.809, 8.071],
  ["M9", 278.952, 43.580],
  ["M9", 278.952, 45.580],
  ["M9", 278.952, 47.580],
  ["M9", 278.952, 49.580],
  ["M9", 278.952, 51.580],
  ["M9", 278.952, 53.580],
  ["M9", 278.952, 55.580],
  ["M9", 278.952, 57.580],
  ["M9", 271.809, 43.580],
  ["M9", 271.809, 45.580],
  ["M9", 271.809, 47.580],
  ["M9", 271.809, 49.580],
  ["M9", 271.809, 51.580],
  ["M9", 271.809, 53.580],
  ["M9", 271.809, 55.580],
  ["M9", 271.809, 57.580],
  ["M9", 278.952, 93.580],
  ["M9", 278.952, 95.580],
  ["M9", 278.952, 97.580],
  ["M9", 278.952, 99.580],
  ["M9", 278.952, 101.580],
  ["M9", 278.952, 103.580],
  ["M9", 278.952, 105.580],
  ["M9", 278.952, 107.580],
  ["M9", 271.809, 93.580],
  ["M9", 271.809, 95.580],
  ["M9", 271.809, 97.580],
  ["M9", 271.809, 99.580],
  ["M9", 271.809, 101.580],
  ["M9", 271.809, 103.580],
  ["M9", 271.809, 105.580],
  ["M9", 271.809, 107.580],
  ["M9", 278.952, 143.580],
  ["M9", 278.952, 145.580],
  ["M9", 278.952, 147.580],
  ["M9", 278.952, 149.580],
  ["M9", 278.952, 151.580],
  ["M9", 278.952, 153.580],
  ["M9", 278.952, 155.580],
  ["M9", 278.952, 157.580],
  ["M9", 271.809, 143.580],
  ["M9", 271.809, 145.580],
  ["M9", 271.809, 147.580],
  ["M9", 271.809, 149.580],
  ["M9", 271.809, 151.580],
  ["M9", 271.809, 153.580],
  ["M9", 271.809, 155.580],
  ["M9", 271.809, 157.580],
  ["M9", 278.952, 193.580],
  ["M9", 278.952, 195.580],
  ["M9", 278.952, 197.580],
  ["M9", 278.952, 199.580],
  ["M9", 278.952, 201.580],
  ["M9", 278.952, 203.580],
  ["M9", 278.952, 205.580],
  ["M9", 278.952, 207.580],
  ["M9", 271.809, 193.580],
  ["M9", 271.809, 195.580],
  ["M9", 271.809, 197.580],
  ["M9", 271.809, 199.580],
  ["M9", 271.809, 201.580],
  ["M9", 271.809, 203.580],
  ["M9", 271.809, 205.580],
  ["M9", 271.809, 207.580],
  ["M9", 278.952, 243.580],
  ["M9", 278.952, 245.580],
  ["M9", 278.952, 247.580],
  ["M9", 278.952, 249.580],
  ["M9", 278.952, 251.580],
  ["M9", 278.952, 253.580],
  ["M9", 278.952, 255.580],
  ["M9", 278.952, 257.580],
  ["M9", 271.809, 243.580],
  ["M9", 271.809, 245.580],
  ["M9", 271.809, 247.580],
  ["M9", 271.809, 249.580],
  ["M9", 271.809, 251.580],
  ["M9", 271.809, 253.580],
  ["M9", 271.809, 255.580],
  ["M9", 271.809, 257.580],
  ["M9", 278.952, 293.580],
  ["M9", 278.952, 295.580],
  ["M9", 278.952, 297.580],
  ["M9", 278.952, 299.580],
  ["M9", 278.952, 301.580],
  ["M9", 278.952, 303.580],
  ["M9", 278.952, 305.580],
  ["M9", 278.952, 307.580],
  ["M9", 271.809, 293.580],
  ["M9", 271.809, 295.580],
  ["M9", 271.809, 297.580],
  ["M9", 271.809, 299.580],
  ["M9", 271.809, 301.580],
  ["M9", 271.809, 303.580],
  ["M9", 271.809, 305.580],
  ["M9", 271.809, 307.580],
  ["M9", 328.953, 2.071],
  ["M9", 328.953, 4.071],
  ["M9", 328.953, 6.071],
  ["M9", 328.953, 8.071],
  ["M9", 321.810, 2.071],
  ["M9", 321.810, 4.071],
  ["M9", 321.810, 6.071],
  ["M9", 321.810, 8.071],
  ["M9", 328.953, 43.580],
  ["M9", 328.953, 45.580],
  ["M9", 328.953, 47.580],
  ["M9", 328.953, 49.580],
  ["M9", 328.953, 51.580],
  ["M9", 328.953, 53.580],
  ["M9", 328.953, 55.580],
  ["M9", 328.953, 57.580],
  ["M9", 321.810, 43.580],
  ["M9", 321.810, 45.580],
  ["M9", 321.810, 47.580],
  ["M9", 321.810, 49.580],
  ["M9", 321.810, 51.580],
  ["M9", 321.810, 53.580],
  ["M9", 321.810, 55.580],
  ["M9", 321.810, 57.580],
  ["M9", 328.953, 93.580],
  ["M9", 328.953, 95.580],
  ["M9", 328.953, 97.580],
  ["M9", 328.953, 99.580],
  ["M9", 328.953, 101.580],
  ["M9", 328.953, 103.580],
  ["M9", 328.953, 105.580],
  ["M9", 328.953, 107.580],
  ["M9", 321.810, 93.580],
  ["M9", 321.810, 95.580],
  ["M9", 321.810, 97.580],
  ["M9", 321.810, 99.580],
  ["M9", 321.810, 101.580],
  ["M9", 321.810, 103.580],
  ["M9", 321.810, 105.580],
  ["M9", 321.810, 107.580],
  ["M9", 328.953, 143.580],
  ["M9", 328.953, 145.580],
  ["M9", 328.953, 147.580],
  ["M9", 328.953, 149.580],
  ["M9", 328.953, 151.580],
  ["M9", 328.953, 153.580],
  ["M9", 328.953, 155.580],
  ["M9", 328.953, 157.580],
  ["M9", 321.810, 143.580],
  ["M9", 321.810, 145.580],
  ["M9", 321.810, 147.580],
  ["M9", 321.810, 149.580],
  ["M9", 321.810, 151.580],
  ["M9", 321.810, 153.580],
  ["M9", 321.810, 155.580],
  ["M9", 321.810, 157.580],
  ["M9", 328.953, 193.580],
  ["M9", 328.953, 195.580],
  ["M9", 328.953, 197.580],
  ["M9", 328.953, 199.580],
  ["M9", 328.953, 201.580],
  ["M9", 328.953, 203.580],
  ["M9", 328.953, 205.580],
  ["M9", 328.953, 207.580],
  ["M9", 321.810, 193.580],
  ["M9", 321.810, 195.580],
  ["M9", 321.810, 197.580],
  ["M9", 321.810, 199.580],
  ["M9", 321.810, 201.580],
  ["M9", 321.810, 203.580],
  ["M9", 321.810, 205.580],
  ["M9", 321.810, 207.580],
  ["M9", 328.953, 243.580],
  ["M9", 328.953, 245.580],
  ["M9", 328.953, 247.580],
  ["M9", 328.953, 249.580],
  ["M9", 328.953, 251.580],
  ["M9", 328.953, 253.580],
  ["M9", 328.953, 255.580],
  ["M9", 328.953, 257.580],
  ["M9", 321.810, 243.580],
  ["M9", 321.810, 245.580],
  ["M9", 321.810, 247.580],
  ["M9", 321.810, 249.580],
  ["M9", 321.810, 251.580],
  ["M9", 321.810, 253.580],
  ["M9", 321.810, 255.580],
  ["M9", 321.810, 257.580],
  ["M9", 328.953, 293.580],
  ["M9", 328.953, 295.580],
  ["M9", 328.953, 297.580],
  ["M9", 328.953, 299.580],
  ["M9", 328.953, 301.580],
  ["M9", 328.953, 303.580],
  ["M9", 328.953, 305.580],
  ["M9", 328.953, 307.580],
  ["M9", 321.810, 293.580],
  ["M9", 321.810, 295.580],
  ["M9", 321.810, 297.580],
  ["M9", 321.810, 299.580],
  ["M9", 321.810, 301.580],
  ["M9", 321.810, 303.580],
  ["M9", 321.810, 305.580],
  ["M9", 321.810, 307.580],
  ["M9", 371.811, 2.071],
  ["M9", 371.811, 4.071],
  ["M9", 371.811, 6.071],
  ["M9", 371.811, 8.071],
  ["M9", 371.811, 43.580],
  ["M9", 371.811, 45.580],
  ["M9", 371.811, 47.580],
  ["M9", 371.811, 49.580],
  ["M9", 371.811, 51.580],
  ["M9", 371.811, 53.580],
  ["M9", 371.811, 55.580],
  ["M9", 371.811, 57.580],
  ["M9", 371.811, 93.580],
  ["M9", 371.811, 95.580],
  ["M9", 371.811, 97.580],
  ["M9", 371.811, 99.580],
  ["M9", 371.811, 101.580],
  ["M9", 371.811, 103.580],
  ["M9", 371.811, 105.580],
  ["M9", 371.811, 107.580],
  ["M9", 371.811, 143.580],
  ["M9", 371.811, 145.580],
  ["M9", 371.811, 147.580],
  ["M9", 371.811, 149.580],
  ["M9", 371.811, 151.580],
  ["M9", 371.811, 153.580],
  ["M9", 371.811, 155.580],
  ["M9", 371.811, 157.580],
  ["M9", 371.811, 193.580],
  ["M9", 371.811, 195.580],
  ["M9", 371.811, 197.580],
  ["M9", 371.811, 199.580],
  ["M9", 371.811, 201.580],
  ["M9", 371.811, 203.580],
  ["M9", 371.811, 205.580],
  ["M9", 371.811, 207.580],
  ["M9", 371.811, 243.580],
  ["M9", 371.811, 245.580],
  ["M9", 371.811, 247.580],
  ["M9", 371.811, 249.580],
  ["M9", 371.811, 251.580],
  ["M9", 371.811, 253.580],
  ["M9", 371.811, 255.580],
  ["M9", 371.811, 257.580],
  ["M9", 371.811, 293.580],
  ["M9", 371.811, 295.580],
  ["M9", 371.811, 297.580],
  ["M9", 371.811, 299.580],
  ["M9", 371.811, 301.580],
  ["M9", 371.811, 303.580],
  ["M9", 371.811, 305.580],
  ["M9", 371.811, 307.580],
]
sources.VSS = [
  ["M9", 3.947, 18.580],
  ["M9", 3.947, 20.580],
  ["M9", 3.947, 22.580],
  ["M9", 3.947, 24.580],
  ["M9", 3.947, 26.580],
  ["M9", 3.947, 28.580],
  ["M9", 3.947, 30.580],
  ["M9", 3.947, 32.580],
  ["M9", 3.947, 68.580],
  ["M9", 3.947, 70.580],
  ["M9", 3.947, 72.580],
  ["M9", 3.947, 74.580],
  ["M9", 3.947, 76.580],
  ["M9", 3.947, 78.580],
  ["M9", 3.947, 80.580],
  ["M9", 3.947, 82.580],
  ["M9", 3.947, 118.580],
  ["M9", 3.947, 120.580],
  ["M9", 3.947, 122.580],
  ["M9", 3.947, 124.580],
  ["M9", 3.947, 126.580],
  ["M9", 3.947, 128.580],
  ["M9", 3.947, 130.580],
  ["M9", 3.947, 132.580],
  ["M9", 3.947, 168.580],
  ["M9", 3.947, 170.580],
  ["M9", 3.947, 172.580],
  ["M9", 3.947, 174.580],
  ["M9", 3.947, 176.580],
  ["M9", 3.947, 178.580],
  ["M9", 3.947, 180.580],
  ["M9", 3.947, 182.580],
  ["M9", 3.947, 218.580],
  ["M9", 3.947, 220.580],
  ["M9", 3.947, 222.580],
  ["M9", 3.947, 224.580],
  ["M9", 3.947, 226.580],
  ["M9", 3.947, 228.580],
  ["M9", 3.947, 230.580],
  ["M9", 3.947, 232.580],
  ["M9", 3.947, 268.580],
  ["M9", 3.947, 270.580],
  ["M9", 3.947, 272.580],
  ["M9", 3.947, 274.580],
  ["M9", 3.947, 276.580],
  ["M9", 3.947, 278.580],
  ["M9", 3.947, 280.580],
  ["M9", 3.947, 282.580],
  ["M9", 3.947, 318.580],
  ["M9", 3.947, 320.580],
  ["M9", 3.947, 322.580],
  ["M9", 3.947, 324.580],
  ["M9", 53.948, 18.580],
  ["M9", 53.948, 20.580],
  ["M9", 53.948, 22.580],
  ["M9", 53.948, 24.580],
  ["M9", 53.948, 26.580],
  ["M9", 53.948, 28.580],
  ["M9", 53.948, 30.580],
  ["M9", 53.948, 32.580],
  ["M9", 46.805, 18.580],
  ["M9", 46.805, 20.580],
  ["M9", 46.805, 22.580],
  ["M9", 46.805, 24.580],
  ["M9", 46.805, 26.580],
  ["M9", 46.805, 28.580],
  ["M9", 46.805, 30.580],
  ["M9", 46.805, 32.580],
  ["M9", 53.948, 68.580],
  ["M9", 53.948, 70.580],
  ["M9", 53.948, 72.580],
  ["M9", 53.948, 74.580],
  ["M9", 53.948, 76.580],
  ["M9", 53.948, 78.580],
  ["M9", 53.948, 80.580],
  ["M9", 53.948, 82.580],
  ["M9", 46.805, 68.580],
  ["M9", 46.805, 70.580],
  ["M9", 46.805, 72.580],
  ["M9", 46.805, 74.580],
  ["M9", 46.805, 76.580],
  ["M9", 46.805, 78.580],
  ["M9", 46.805, 80.580],
  ["M9", 46.805, 82.580],
  ["M9", 53.948, 118.580],
  ["M9", 53.948, 120.580],
  ["M9", 53.948, 122.580],
  ["M9", 53.948, 124.580],
  ["M9", 53.948, 126.580],
  ["M9", 53.948, 128.580],
  ["M9", 53.948, 130.580],
  ["M9", 53.948, 132.580],
  ["M9", 46.805, 118.580],
  ["M9", 46.805, 120.580],
  ["M9", 46.805, 122.580],
  ["M9", 46.805, 124.580],
  ["M9", 46.805, 126.580],
  ["M9", 46.805, 128.580],
  ["M9", 46.805, 130.580],
  ["M9", 46.805, 132.580],
  ["M9", 53.948, 168.580],
  ["M9", 53.948, 170.580],
  ["M9", 53.948, 172.580],
  ["M9", 53.948, 174.580],
  ["M9", 53.948, 176.580],
  ["M9", 53.948, 178.580],
  ["M9", 53.948, 180.580],
  ["M9", 53.948, 182.580],
  ["M9", 46.805, 168.580],
  ["M9", 46.805, 170.580],
  ["M9", 46.805, 172.580],
  ["M9", 46.805, 174.580],
  ["M9", 46.805, 176.580],
  ["M9", 46.805, 178.580],
  ["M9", 46.805, 180.580],
  ["M9", 46.805, 182.580],
  ["M9", 53.948, 218.580],
  ["M9", 53.948, 220.580],
  ["M9", 53.948, 222.580],
  ["M9", 53.948, 224.580],
  ["M9", 53.948, 226.580],
  ["M9", 53.948, 228.580],
  ["M9", 53.948, 230.580],
  ["M9", 53.948, 232.580],
  ["M9", 46.805, 218.580],
  ["M9", 46.805, 220.580],
  ["M9", 46.805, 222.580],
  ["M9", 46.805, 224.580],
  ["M9", 46.805, 226.580],
  ["M9", 46.805, 228.580],
  ["M9", 46.805, 230.580],
  ["M9", 46.805, 232.580],
  ["M9", 53.948, 268.580],
  ["M9", 53.948, 270.580],
  ["M9", 53.948, 272.580],
  ["M9", 53.948, 274.580],
  ["M9", 53.948, 276.580],
  ["M9", 53.948, 278.580],
  ["M9", 53.948, 280.580],
  ["M9", 53.948, 282.580],
  ["M9", 46.805, 268.580],
  ["M9", 46.805, 270.580],
  ["M9", 46.805, 272.580],
  ["M9", 46.805, 274.580],
  ["M9", 46.805, 276.580],
  ["M9", 46.805, 278.580],
  ["M9", 46.805, 280.580],
  ["M9", 46.805, 282.580],
  ["M9", 53.948, 318.580],
  ["M9", 53.948, 320.580],
  ["M9", 53.948, 322.580],
  ["M9", 53.948, 324.580],
  ["M9", 46.805, 318.580],
  ["M9", 46.805, 320.580],
  ["M9", 46.805, 322.580],
  ["M9", 46.805, 324.580],
  ["M9", 103.949, 18.580],
  ["M9", 103.949, 20.580],
  ["M9", 103.949, 22.580],
  ["M9", 103.949, 24.580],
  ["M9", 103.949, 26.580],
  ["M9", 103.949, 28.580],
  ["M9", 103.949, 30.580],
  ["M9", 103.949, 32.580],
  ["M9", 96.806, 18.580],
  ["M9", 96.806, 20.580],
  ["M9", 96.806, 22.580],
  ["M9", 96.806, 24.580],
  ["M9", 96.806, 26.580],
  ["M9", 96.806, 28.580],
  ["M9", 96.806, 30.580],
  ["M9", 96.806, 32.580],
  ["M9", 103.949, 68.580],
  ["M9", 103.949, 70.580],
  ["M9", 103.949, 72.580],
  ["M9", 103.949, 74.580],
  ["M9", 103.949, 76.580],
  ["M9", 103.949, 78.580],
  ["M9", 103.949, 80.580],
  ["M9", 103.949, 82.580],
  ["M9", 96.806, 68.580],
  ["M9", 96.806, 70.580],
  ["M9", 96.806, 72.580],
  ["M9", 96.806, 74.580],
  ["M9", 96.806, 76.580],
  ["M9", 96.806, 78.580],
  ["M9", 96.806, 80.580],
  ["M9", 96.806, 82.580],
  ["M9", 103.949, 118.580],
  ["M9", 103.949, 120.580],
  ["M9", 103.949, 122.580],
  ["M9", 103.949, 124.580],
  ["M9", 103.949, 126.580],
  ["M9", 103.949, 128.580],
  ["M9", 103.949, 130.580],
  ["M9", 103.949, 132.580],
  ["M9", 96.806, 118.580],
  ["M9", 96.806, 120.580],
  ["M9", 96.806, 122.580],
  ["M9", 96.806, 124.580],
  ["M9", 96.806, 126.580],
  ["M9", 96.806, 128.580],
  ["M9", 96.806, 130.580],
  ["M9", 96.806, 132.580],
  ["M9", 103.949, 168.580],
  ["M9", 103.949, 170.580],
  ["M9", 103.949, 172.580],
  ["M9", 103.949, 174.580],
  ["M9", 103.949, 176.580],
  ["M9", 103.949, 178.580],
  ["M9", 103.949, 180.580],
  ["M9", 103.949, 182.580],
  ["M9", 96.806, 168.580],
  ["M9", 96.806, 170.580],
  ["M9", 96.806, 172.580],
  ["M9", 96.806, 174.580],
  ["M9", 96.806, 176.580],
  ["M9", 96.806, 178.580],
  ["M9", 96.806, 180.580],
  ["M9", 96.806, 182.580],
  ["M9", 103.949, 218.580],
  ["M9", 103.949, 220.580],
  ["M9", 103.949, 222.580],
  ["M9", 103.949, 224.580],
  ["M9", 103.949, 226.580],
  ["M9", 103.949, 228.580],
  ["M9", 103.949, 230.580],
  ["M9", 103.949, 232.580],
  ["M9", 96.806, 218.580],
  ["M9", 96.806, 220.580],
  ["M9", 96.806, 222.580],
  ["M9", 96.806, 224.580],
  ["M9", 96.806, 226.580],
  ["M9", 96.806, 228.580],
  ["M9", 96.806, 230.580],
  ["M9", 96.806, 232.580],
  ["M9", 103.949, 268.580],
  ["M9", 103.949, 270.580],
  ["M9", 103.949, 272.580],
  ["M9", 103.949, 274.580],
  ["M9", 103.949, 276.580],
  ["M9", 103.949, 278.580],
  ["M9", 103.949, 280.580],
  ["M9", 103.949, 282.580],
  ["M9", 96.806, 268.580],
  ["M9", 96.806, 270.580],
  ["M9", 96.806, 272.580],
  ["M9", 96.806, 274.580],
  ["M9", 96.806, 276.580],
  ["M9", 96.806, 278.580],
  ["M9", 96.806, 280.580],
  ["M9", 96.806, 282.580],
  ["M9", 103.949, 318.580],
  ["M9", 103.949, 320.580],
  ["M9", 103.949, 322.580],
  ["M9", 103.949, 324.580],
  ["M9", 96.806, 318.580],
  ["M9", 96.806, 320.580],
  ["M9", 96.806, 322.580],
  ["M9", 96.806, 324.580],
  ["M9", 153.950, 18.580],
  ["M9", 153.950, 20.580],
  ["M9", 153.950, 22.580],
  ["M9", 153.950, 24.580],
  ["M9", 153.950, 26.580],
  ["M9", 153.950, 28.580],
  ["M9", 153.950, 30.580],
  ["M9", 153.950, 32.580],
  ["M9", 146.807, 18.580],
  ["M9", 146.807, 20.580],
  ["M9", 146.807, 22.580],
  ["M9", 146.807, 24.580],
  ["M9", 146.807, 26.580],
  ["M9", 146.807, 28.580],
  ["M9", 146.807, 30.580],
  ["M9", 146.807, 32.580],
  ["M9", 153.950, 68.580],
  ["M9", 153.950, 70.580],
  ["M9", 153.950, 72.580],
  ["M9", 153.950, 74.580],
  ["M9", 153.950, 76.580],
  ["M9", 153.950, 78.580],
  ["M9", 153.950, 80.580],
  ["M9", 153.950, 82.580],
  ["M9", 146.807, 68.580],
  ["M9", 146.807, 70.580],
  ["M9", 146.807, 72.580],
  ["M9", 146.807, 74.580],
  ["M9", 146.807, 76.580],
  ["M9", 146.807, 78.580],
  ["M9", 146.807, 80.580],
  ["M9", 146.807, 82.580],
  ["M9", 153.950, 118.580],
  ["M9", 153.950, 120.580],
  ["M9", 153.950, 122.580],
  ["M9", 153.950, 124.580],
  ["M9", 153.950, 126.580],
  ["M9", 153.950, 128.580],
  ["M9", 153.950, 130.580],
  ["M9", 153.950, 132.580],
  ["M9", 146.807, 118.580],
  ["M9", 146.807, 120.580],
  ["M9", 146.807, 122.580],
  ["M9", 146.807, 124.580],
  ["M9", 146.807, 126.580],
  ["M9", 146.807, 128.580],
  ["M9", 146.807, 130.580],
  ["M9", 146.807, 132.580],
  ["M9", 153.950, 168.580],
  ["M9", 153.950, 170.580],
  ["M9", 153.950, 172.580],
  ["M9", 153.950, 174.580],
  ["M9", 153.950, 176.580],
  ["M9", 153.950, 178.580],
  ["M9", 153.950, 180.580],
  ["M9", 153.950, 182.580],
  ["M9", 146.807, 168.580],
  ["M9", 146.807, 170.580],
  ["M9", 146.807, 172.580],
  ["M9", 146.807, 174.580],
  ["M9", 146.807, 176.580],
  ["M9", 146.807, 178.580],
  ["M9", 146.807, 180.580],
  ["M9", 146.807, 182.580],
  ["M9", 153.950, 218.580],
  ["M9", 153.950, 220.580],
  ["M9", 153.950, 222.580],
  ["M9", 153.950, 224.580],
  ["M9", 153.950, 226.580],
  ["M9", 153.950, 228.580],
  ["M9", 153.950, 230.580],
  ["M9", 153.950, 232.580],
  ["M9", 146.807, 218.580],
  ["M9", 146.807, 220.580],
  ["M9", 146.807, 222.580],
  ["M9", 146.807, 224.580],
  ["M9", 146.807, 226.580],
  ["M9", 146.807, 228.580],
  ["M9", 146.807, 230.580],
  ["M9", 146.807, 232.580],
  ["M9", 153.950, 268.580],
  ["M9", 153.950, 270.580],
  ["M9", 153.950, 272.580],
  ["M9", 153.950, 274.580],
  ["M9", 153.950, 276.580],
  ["M9", 153.950, 278.580],
  ["M9", 153.950, 280.580],
  ["M9", 153.950, 282.580],
  ["M9", 146.807, 268.580],
  ["M9", 146.807, 270.580],
  ["M9", 146.807, 272.580],
  ["M9", 146.807, 274.580],
  ["M9", 146.807, 276.580],
  ["M9", 146.807, 278.580],
  ["M9", 146.807, 280.580],
  ["M9", 146.807, 282.580],
  ["M9", 153.950, 318.580],
  ["M9", 153.950, 320.580],
  ["M9", 153.950, 322.580],
  ["M9", 153.950, 324.580],
  ["M9", 146.807, 318.580],
  ["M9", 146.807, 320.580],
  ["M9", 146.807, 322.580],
  ["M9", 146.807, 324.580],
  ["M9", 203.951, 18.580],
  ["M9", 203.951, 20.580],
  ["M9", 203.951, 22.580],
  ["M9", 203.951, 24.580],
  ["M9", 203.951, 26.580],
  ["M9", 203.951, 28.580],
  ["M9", 203.951, 30.580],
  ["M9", 203.951, 32.580],
  ["M9", 196.808, 18.580],
  ["M9", 196.808, 20.580],
  ["M9", 196.808, 22.580],
  ["M9", 196.808, 24.580],
  ["M9", 196.808, 26.580],
  ["M9", 196.808, 28.580],
  ["M9", 196.808, 30.580],
  ["M9", 196.808, 32.580],
  ["M9", 203.951, 68.580],
  ["M9", 203.951, 70.580],
  ["M9", 203.951, 72.580],
  ["M9", 203.951, 74.580],
  ["M9", 203.951, 76.580],
  ["M9", 203.951, 78.580],
  ["M9", 203.951, 80.580],
  ["M9", 203.951, 82.580],
  ["M9", 196.808, 68.580],
  ["M9", 196.808, 70.580],
  ["M9", 196.808, 72.580],
  ["M9", 196.808, 74.580],
  ["M9", 196.808, 76.580],
  ["M9", 196.808, 78.580],
  ["M9", 196.808, 80.580],
  ["M9", 196.808, 82.580],
  ["M9", 203.951, 118.580],
  ["M9", 203.951, 120.580],
  ["M9", 203.951, 122.580],
  ["M9", 203.951, 124.580],
  ["M9", 203.951, 126.580],
  ["M9", 203.951, 128.580],
  ["M9", 203.951, 130.580],
  ["M9", 203.951, 132.580],
  ["M9", 196.808, 118.580],
  ["M9", 196.808, 120.580],
  ["M9", 196.808, 122.580],
  ["M9", 196.808, 124.580],
  ["M9", 196.808, 126.580],
  ["M9", 196.808, 128.580],
  ["M9", 196.808, 130.580],
  ["M9", 196.808, 132.580],
  ["M9", 203.951, 168.580],
  ["M9", 203.951, 170.580],
  ["M9", 203.951, 172.580],
  ["M9", 203.951, 174.580],
  ["M9", 203.951, 176.580],
  ["M9", 203.951, 178.580],
  ["M9", 203.951, 180.580],
  ["M9", 203.951, 182.580],
  ["M9", 196.808, 168.580],
  ["M9", 196.808, 170.580],
  ["M9", 196.808, 172.580],
  ["M9", 196.808, 174.580],
  ["M9", 196.808, 176.580],
  ["M9", 196.808, 178.580],
  ["M9", 196.808, 180.580],
  ["M9", 196.808, 182.580],
  ["M9", 203.951, 218.580],
  ["M9", 203.951, 220.580],
  ["M9", 203.951, 222.580],
  ["M9", 203.951, 224.580],
  ["M9", 203.951, 226.580],
  ["M9", 203.951, 228.580],
  ["M9", 203.951, 230.580],
  ["M9", 203.951, 232.580],
  ["M9", 196.808, 218.580],
  ["M9", 196.808, 220.580],
  ["M9", 196.808, 222.580],
  ["M9", 196.808, 224.580],
  ["M9", 196.808, 226.580],
  ["M9", 196.808, 228.580],
  ["M9", 196.808, 230.580],
  ["M9", 196.808, 232.580],
  ["M9", 203.951, 268.580],
  ["M9", 203.951, 270.580],
  ["M9", 203.951, 272.580],
  ["M9", 203.951, 274.580],
  ["M9", 203.951, 276.580],
  ["M9", 203.951, 278.580],
  ["M9", 203.951, 280.580],
  ["M9", 203.951, 282.580],
  ["M9", 196.808, 268.580],
  ["M9", 196.808, 270.580],
  ["M9", 196.808, 272.580],
  ["M9", 196.808, 274.580],
  ["M9", 196.808, 276.580],
  ["M9", 196.808, 278.580],
  ["M9", 196.808, 280.580],
  ["M9", 196.808, 282.580],
  ["M9", 203.951, 318.580],
  ["M9", 203.951, 320.580],
  ["M9", 203.951, 322.580],
  ["M9", 203.951, 324.580],
  ["M9", 196.808, 318.580],
  ["M9", 196.808, 320.580],
  ["M9", 196.808, 322.580],
  ["M9", 196.808, 324.580],
  ["M9", 253.952, 18.580],
  ["M9", 253.952, 20.580],
  ["M9", 253.952, 22.580],
  ["M9", 253.952, 24.580],
  ["M9", 253.952, 26.580],
  ["M9", 253.952, 28.580],
  ["M9", 253.952, 30.580],
  ["M9", 253.952, 32.580],
  ["M9", 246.809, 18.580],
  ["M9", 246.809, 20.580],
  ["M9", 246.809, 22.580],
  ["M9", 246.809, 24.580],
  ["M9", 246.809, 26.580],
  ["M9", 246.809, 28.580],
  ["M9", 246.809, 30.580],
  ["M9", 246.809, 32.580],
  ["M9", 253.952, 68.580],
  ["M9", 253.952, 70.580],
  ["M9", 253.952, 72.580],
  ["M9", 253.952, 74.580],
  ["M9", 253.952, 76.580],
  ["M9", 253.952, 78.580],
  ["M9", 253.952, 80.580],
  ["M9", 253.952, 82.580],
  ["M9", 246.809, 68.580],
  ["M9", 246.809, 70.580],
  ["M9", 246.809, 72.580],
  ["M9", 246.809, 74.580],
  ["M9", 246.809, 76.580],
  ["M9", 246.809, 78.580],
  ["M9", 246.809, 80.580],
  ["M9", 246.809, 82.580],
  ["M9", 253.952, 118.580],
  ["M9", 253.952, 120.580],
  ["M9", 253.952, 122.580],
  ["M9", 253.952, 124.580],
  ["M9", 253.952, 126.580],
  ["M9", 253.952, 128.580],
  ["M9", 253.952, 130.580],
  ["M9", 253.952, 132.580],
  ["M9", 246.809, 118.580],
  ["M9", 246.809, 120.580],
  ["M9", 246.809, 122.580],
  ["M9", 246.809, 124.580],
  ["M9", 246.809, 126.580],
  ["M9", 246.809, 128.580],
  ["M9", 246.809, 130.580],
  ["M9", 246.809, 132.580],
  ["M9", 253.952, 168.580],
  ["M9", 253.952, 170.580],
  ["M9", 253.952, 172.580],
  ["M9", 253.952, 174.580],
  ["M9", 253.952, 176.580],
  ["M9", 253.952, 178.580],
  ["M9", 253.952, 180.580],
  ["M9", 253.952, 182.580],
  ["M9", 246.809, 168.580],
  ["M9", 246.809, 170.580],
  ["M9", 246.809, 172.580],
  ["M9", 246.809, 174.580],
  ["M9", 246.809, 176.580],
  ["M9", 246.809, 178.580],
  ["M9", 246.809, 180.580],
  ["M9", 246.809, 182.580],
  ["M9", 253.952, 218.580],
  ["M9", 253.952, 220.580],
  ["M9", 253.952, 222.580],
  ["M9", 253.952, 224.580],
  ["M9", 253.952, 226.580],
  ["M9", 253.952, 228.580],
  ["M9", 253.952, 230.580],
  ["M9", 253.952, 232.580],
  ["M9", 246.809, 218.580],
  ["M9", 246.809, 220.580],
  ["M9", 246.809, 222.580],
  ["M9", 246.809, 224.580],
  ["M9", 246.809, 226.580],
  ["M9", 246.809, 228.580],
  ["M9", 246.809, 230.580],
  ["M9", 246.809, 232.580],
  ["M9", 253.952, 268.580],
  ["M9", 253.952, 270.580],
  ["M9", 253.952, 272.580],
  ["M9", 253.952, 274.580],
  ["M9", 253.952, 276.580],
  ["M9", 253.952, 278.580],
  ["M9", 253.952, 280.580],
  ["M9", 253.952, 282.580],
  ["M9", 246.809, 268.580],
  ["M9", 246.809, 270.580],
  ["M9", 246.809, 272.580],
  ["M9", 246.809, 274.580],
  ["M9", 246.809, 276.580],
  ["M9", 246.809, 278.580],
  ["M9", 246.809, 280.580],
  ["M9", 246.809, 282.580],
  ["M9", 253.952, 318.580],
  ["M9", 253.952, 320.580],
  ["M9", 253.952, 322.580],
  ["M9", 253.952, 324.580],
  ["M9", 246.809, 318.580],
  ["M9", 246.809, 320.580],
  ["M9", 246.809, 322.580],
  ["M9", 246.809, 324.580],
  ["M9", 303.953, 18.580],
  ["M9", 303.953, 20.580],
  ["M9", 303.953, 22.580],
  ["M9", 303.953, 24.580],
  ["M9", 303.953, 26.580],
  ["M9", 303.953, 28.580],
  ["M9", 303.953, 30.580],
  ["M9", 303.953, 32.580],
  ["M9", 296.810, 18.580],
  ["M9", 296.810, 20.580],
  ["M9", 296.810, 22.580],
  ["M9", 296.810, 24.580],
  ["M9", 296.810, 26.580],
  ["M9", 296.810, 28.580],
  ["M9", 296.810, 30.580],
  ["M9", 296.810, 32.580],
  ["M9", 303.953, 68.580],
  ["M9", 303.953, 70.580],
  ["M9", 303.953, 72.580],
  ["M9", 303.953, 74.580],
  ["M9", 303.953, 76.580],
  ["M9", 303.953, 78.580],
  ["M9", 303.953, 80.580],
  ["M9", 303.953, 82.580],
  ["M9", 296.810, 68.580],
  ["M9", 296.810, 70.580],
  ["M9", 296.810, 72.580],
  ["M9", 296.810, 74.580],
  ["M9", 296.810, 76.580],
  ["M9", 296.810, 78.580],
  ["M9", 296.810, 80.580],
  ["M9", 296.810, 82.580],
  ["M9", 303.953, 118.580],
  ["M9", 303.953, 120.580],
  ["M9", 303.953, 122.580],
  ["M9", 303.953, 124.580],
  ["M9", 303.953, 126.580],
  ["M9", 303.953, 128.580],
  ["M9", 303.953, 130.580],
  ["M9", 303.953, 132.580],
  ["M9", 296.810, 118.580],
  ["M9", 296.810, 120.580],
  ["M9", 296.810, 122.580],
  ["M9", 296.810, 124.580],
  ["M9", 296.810, 126.580],
  ["M9", 296.810, 128.580],
  ["M9", 296.810, 130.580],
  ["M9", 296.810, 132.580],
  ["M9", 303.953, 168.580],
  ["M9", 303.953, 170.580],
  ["M9", 303.953, 172.580],
  ["M9", 303.953, 174.580],
  ["M9", 303.953, 176.580],
  ["M9", 303.953, 178.580],
  ["M9", 303.953, 180.580],
  ["M9", 303.953, 182.580],
  ["M9", 296.810, 168.580],
  ["M9", 296.810, 170.580],
  ["M9", 296.810, 172.580],
  ["M9", 296.810, 174.580],
  ["M9", 296.810, 176.580],
  ["M9", 296.810, 178.580],
  ["M9", 296.810, 180.580],
  ["M9", 296.810, 182.580],
  ["M9", 303.953, 218.580],
  ["M9", 303.953, 220.580],
  ["M9", 303.953, 222.580],
  ["M9", 303.953, 224.580],
  ["M9", 303.953, 226.580],
  ["M9", 303.953, 228.580],
  ["M9", 303.953, 230.580],
  ["M9", 303.953, 232.580],
  ["M9", 296.810, 218.580],
  ["M9", 296.810, 220.580],
  ["M9", 296.810, 222.580],
  ["M9", 296.810, 224.580],
  ["M9", 296.810, 226.580],
  ["M9", 296.810, 228.580],
  ["M9", 296.810, 230.580],
  ["M9", 296.810, 232.580],
  ["M9", 303.953, 268.580],
  ["M9", 303.953, 270.580],
  ["M9", 303.953, 272.580],
  ["M9", 303.953, 274.580],
  ["M9", 303.953, 276.580],
  ["M9", 303.953, 278.580],
  ["M9", 303.953, 280.580],
  ["M9", 303.953, 282.580],
  ["M9", 296.810, 268.580],
  ["M9", 296.810, 270.580],
  ["M9", 296.810, 272.580],
  ["M9", 296.810, 274.580],
  ["M9", 296.810, 276.580],
  ["M9", 296.810, 278.580],
  ["M9", 296.810, 280.580],
  ["M9", 296.810, 282.580],
  ["M9", 303.953, 318.580],
  ["M9", 303.953, 320.580],
  ["M9", 303.953, 322.580],
  ["M9", 303.953, 324.580],
  ["M9", 296.810, 318.580],
  ["M9", 296.810, 320.580],
  ["M9", 296.810, 322.580],
  ["M9", 296.810, 324.580],
  ["M9", 353.954, 18.580],
  ["M9", 353.954, 20.580],
  ["M9", 353.954, 22.580],
  ["M9", 353.954, 24.580],
  ["M9", 353.954, 26.580],
  ["M9", 353.954, 28.580],
  ["M9", 353.954, 30.580],
  ["M9", 353.954, 32.580],
  ["M9", 346.811, 18.580],
  ["M9", 346.811, 20.580],
  ["M9", 346.811, 22.580],
  ["M9", 346.811, 24.580],
  ["M9", 346.811, 26.580],
  ["M9", 346.811, 28.580],
  ["M9", 346.811, 30.580],
  ["M9", 346.811, 32.580],
  ["M9", 353.954, 68.580],
  ["M9", 353.954, 70.580],
  ["M9", 353.954, 72.580],
  ["M9", 353.954, 74.580],
  ["M9", 353.954, 76.580],
  ["M9", 353.954, 78.580],
  ["M9", 353.954, 80.580],
  ["M9", 353.954, 82.580],
  ["M9", 346.811, 68.580],
  ["M9", 346.811, 70.580],
  ["M9", 346.811, 72.580],
  ["M9", 346.811, 74.580],
  ["M9", 346.811, 76.580],
  ["M9", 346.811, 78.580],
  ["M9", 346.811, 80.580],
  ["M9", 346.811, 82.580],
  ["M9", 353.954, 118.580],
  ["M9", 353.954, 120.580],
  ["M9", 353.954, 122.580],
  ["M9", 353.954, 124.580],
  ["M9", 353.954, 126.580],
  ["M9", 353.954, 128.580],
  ["M9", 353.954, 130.580],
  ["M9", 353.954, 132.580],
  ["M9", 346.811, 118.580],
  ["M9", 346.811, 120.580],
  ["M9", 346.811, 122.580],
  ["M9", 346.811, 124.580],
  ["M9", 346.811, 126.580],
  ["M9", 346.811, 128.580],
  ["M9", 346.811, 130.580],
  ["M9", 346.811, 132.580],
  ["M9", 353.954, 168.580],
  ["M9", 353.954, 170.580],
  ["M9", 353.954, 172.580],
  ["M9", 353.954, 174.580],
  ["M9", 353.954, 176.580],
  ["M9", 353.954, 178.580],
  ["M9", 353.954, 180.580],
  ["M9", 353.954, 182.580],
  ["M9", 346.811, 168.580],
  ["M9", 346.811, 170.580],
  ["M9", 346.811, 172.580],
  ["M9", 346.811, 174.580],
  ["M9", 346.811, 176.580],
  ["M9", 346.811, 178.580],
  ["M9", 346.811, 180.580],
  ["M9", 346.811, 182.580],
  ["M9", 353.954, 218.580],
  ["M9", 353.954, 220.580],
  ["M9", 353.954, 222.580],
  ["M9", 353.954, 224.580],
  ["M9", 353.954, 226.580],
  ["M9", 353.954, 228.580],
  ["M9", 353.954, 230.580],
  ["M9", 353.954, 232.580],
  ["M9", 346.811, 218.580],
  ["M9", 346.811, 220.580],
  ["M9", 346.811, 222.580],
  ["M9", 346.811, 224.580],
  ["M9", 346.811, 226.580],
  ["M9", 346.811, 228.580],
  ["M9", 346.811, 230.580],
  ["M9", 346.811, 232.580],
  ["M9", 353.954, 268.580],
  ["M9", 353.954, 270.580],
  ["M9", 353.954, 272.580],
  ["M9", 353.954, 274.580],
  ["M9", 353.954, 276.580],
  ["M9", 353.954, 278.580],
  ["M9", 353.954, 280.580],
  ["M9", 353.954, 282.580],
  ["M9", 346.811, 268.580],
  ["M9", 346.811, 270.580],
  ["M9", 346.811, 272.580],
  ["M9", 346.811, 274.580],
  ["M9", 346.811, 276.580],
  ["M9", 346.811, 278.580],
  ["M9", 346.811, 280.580],
  ["M9", 346.811, 282.580],
  ["M9", 353.954, 318.580],
  ["M9", 353.954, 320.580],
  ["M9", 353.954, 322.580],
  ["M9", 353.954, 324.580],
  ["M9", 346.811, 318.580],
  ["M9", 346.811, 320.580],
  ["M9", 346.811, 322.580],
  ["M9", 346.811, 324.580],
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
reason = "read data are held stable while the core's acknowledge is up, and the register side captures them only after its synchronized acknowledge"
