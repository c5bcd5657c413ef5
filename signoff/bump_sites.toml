# Nominal bump sites of the top (doc/plan.rst, Power): three source points
# along each 16 um pad. scripts/bump_sources.py moves them onto the final
# layout's M9 straps for signoff/nabarlek_seq.toml.
[power]
sources.VDD = [
  ["M9", 20.0, 14.0], ["M9", 20.0, 20.0], ["M9", 20.0, 26.0], ["M9", 20.0, 54.0], ["M9", 20.0, 60.0], ["M9", 20.0, 66.0],
  ["M9", 20.0, 94.0], ["M9", 20.0, 100.0], ["M9", 20.0, 106.0], ["M9", 20.0, 134.0], ["M9", 20.0, 140.0], ["M9", 20.0, 146.0],
  ["M9", 20.0, 174.0], ["M9", 20.0, 180.0], ["M9", 20.0, 186.0], ["M9", 20.0, 214.0], ["M9", 20.0, 220.0], ["M9", 20.0, 226.0],
  ["M9", 20.0, 254.0], ["M9", 20.0, 260.0], ["M9", 20.0, 266.0], ["M9", 60.0, 14.0], ["M9", 60.0, 20.0], ["M9", 60.0, 26.0],
  ["M9", 60.0, 54.0], ["M9", 60.0, 60.0], ["M9", 60.0, 66.0], ["M9", 60.0, 94.0], ["M9", 60.0, 100.0], ["M9", 60.0, 106.0],
  ["M9", 60.0, 134.0], ["M9", 60.0, 140.0], ["M9", 60.0, 146.0], ["M9", 60.0, 174.0], ["M9", 60.0, 180.0], ["M9", 60.0, 186.0],
  ["M9", 60.0, 214.0], ["M9", 60.0, 220.0], ["M9", 60.0, 226.0], ["M9", 60.0, 254.0], ["M9", 60.0, 260.0], ["M9", 60.0, 266.0],
  ["M9", 100.0, 14.0], ["M9", 100.0, 20.0], ["M9", 100.0, 26.0], ["M9", 100.0, 54.0], ["M9", 100.0, 60.0], ["M9", 100.0, 66.0],
  ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0], ["M9", 100.0, 134.0], ["M9", 100.0, 140.0], ["M9", 100.0, 146.0],
  ["M9", 100.0, 174.0], ["M9", 100.0, 180.0], ["M9", 100.0, 186.0], ["M9", 100.0, 214.0], ["M9", 100.0, 220.0], ["M9", 100.0, 226.0],
  ["M9", 100.0, 254.0], ["M9", 100.0, 260.0], ["M9", 100.0, 266.0], ["M9", 140.0, 14.0], ["M9", 140.0, 20.0], ["M9", 140.0, 26.0],
  ["M9", 140.0, 54.0], ["M9", 140.0, 60.0], ["M9", 140.0, 66.0], ["M9", 140.0, 94.0], ["M9", 140.0, 100.0], ["M9", 140.0, 106.0],
  ["M9", 140.0, 134.0], ["M9", 140.0, 140.0], ["M9", 140.0, 146.0], ["M9", 140.0, 174.0], ["M9", 140.0, 180.0], ["M9", 140.0, 186.0],
  ["M9", 140.0, 214.0], ["M9", 140.0, 220.0], ["M9", 140.0, 226.0], ["M9", 140.0, 254.0], ["M9", 140.0, 260.0], ["M9", 140.0, 266.0],
  ["M9", 180.0, 14.0], ["M9", 180.0, 20.0], ["M9", 180.0, 26.0], ["M9", 180.0, 54.0], ["M9", 180.0, 60.0], ["M9", 180.0, 66.0],
  ["M9", 180.0, 94.0], ["M9", 180.0, 100.0], ["M9", 180.0, 106.0], ["M9", 180.0, 134.0], ["M9", 180.0, 140.0], ["M9", 180.0, 146.0],
  ["M9", 180.0, 174.0], ["M9", 180.0, 180.0], ["M9", 180.0, 186.0], ["M9", 180.0, 214.0], ["M9", 180.0, 220.0], ["M9", 180.0, 226.0],
  ["M9", 180.0, 254.0], ["M9", 180.0, 260.0], ["M9", 180.0, 266.0], ["M9", 220.0, 14.0], ["M9", 220.0, 20.0], ["M9", 220.0, 26.0],
  ["M9", 220.0, 54.0], ["M9", 220.0, 60.0], ["M9", 220.0, 66.0], ["M9", 220.0, 94.0], ["M9", 220.0, 100.0], ["M9", 220.0, 106.0],
  ["M9", 220.0, 134.0], ["M9", 220.0, 140.0], ["M9", 220.0, 146.0], ["M9", 220.0, 174.0], ["M9", 220.0, 180.0], ["M9", 220.0, 186.0],
  ["M9", 220.0, 214.0], ["M9", 220.0, 220.0], ["M9", 220.0, 226.0], ["M9", 220.0, 254.0], ["M9", 220.0, 260.0], ["M9", 220.0, 266.0],
  ["M9", 260.0, 14.0], ["M9", 260.0, 20.0], ["M9", 260.0, 26.0], ["M9", 260.0, 54.0], ["M9", 260.0, 60.0], ["M9", 260.0, 66.0],
  ["M9", 260.0, 94.0], ["M9", 260.0, 100.0], ["M9", 260.0, 106.0], ["M9", 260.0, 134.0], ["M9", 260.0, 140.0], ["M9", 260.0, 146.0],
  ["M9", 260.0, 174.0], ["M9", 260.0, 180.0], ["M9", 260.0, 186.0], ["M9", 260.0, 214.0], ["M9", 260.0, 220.0], ["M9", 260.0, 226.0],
  ["M9", 260.0, 254.0], ["M9", 260.0, 260.0], ["M9", 260.0, 266.0], ["M9", 300.0, 14.0], ["M9", 300.0, 20.0], ["M9", 300.0, 26.0],
  ["M9", 300.0, 54.0], ["M9", 300.0, 60.0], ["M9", 300.0, 66.0], ["M9", 300.0, 94.0], ["M9", 300.0, 100.0], ["M9", 300.0, 106.0],
  ["M9", 300.0, 134.0], ["M9", 300.0, 140.0], ["M9", 300.0, 146.0], ["M9", 300.0, 174.0], ["M9", 300.0, 180.0], ["M9", 300.0, 186.0],
  ["M9", 300.0, 214.0], ["M9", 300.0, 220.0], ["M9", 300.0, 226.0], ["M9", 300.0, 254.0], ["M9", 300.0, 260.0], ["M9", 300.0, 266.0],
  ["M9", 340.0, 14.0], ["M9", 340.0, 20.0], ["M9", 340.0, 26.0], ["M9", 340.0, 54.0], ["M9", 340.0, 60.0], ["M9", 340.0, 66.0],
  ["M9", 340.0, 94.0], ["M9", 340.0, 100.0], ["M9", 340.0, 106.0], ["M9", 340.0, 134.0], ["M9", 340.0, 140.0], ["M9", 340.0, 146.0],
  ["M9", 340.0, 174.0], ["M9", 340.0, 180.0], ["M9", 340.0, 186.0], ["M9", 340.0, 214.0], ["M9", 340.0, 220.0], ["M9", 340.0, 226.0],
  ["M9", 340.0, 254.0], ["M9", 340.0, 260.0], ["M9", 340.0, 266.0], ["M9", 380.0, 14.0], ["M9", 380.0, 20.0], ["M9", 380.0, 26.0],
  ["M9", 380.0, 54.0], ["M9", 380.0, 60.0], ["M9", 380.0, 66.0], ["M9", 380.0, 94.0], ["M9", 380.0, 100.0], ["M9", 380.0, 106.0],
  ["M9", 380.0, 134.0], ["M9", 380.0, 140.0], ["M9", 380.0, 146.0], ["M9", 380.0, 174.0], ["M9", 380.0, 180.0], ["M9", 380.0, 186.0],
  ["M9", 380.0, 214.0], ["M9", 380.0, 220.0], ["M9", 380.0, 226.0], ["M9", 380.0, 254.0], ["M9", 380.0, 260.0], ["M9", 380.0, 266.0],
  ["M9", 420.0, 14.0], ["M9", 420.0, 20.0], ["M9", 420.0, 26.0], ["M9", 420.0, 54.0], ["M9", 420.0, 60.0], ["M9", 420.0, 66.0],
  ["M9", 420.0, 94.0], ["M9", 420.0, 100.0], ["M9", 420.0, 106.0], ["M9", 420.0, 134.0], ["M9", 420.0, 140.0], ["M9", 420.0, 146.0],
  ["M9", 420.0, 174.0], ["M9", 420.0, 180.0], ["M9", 420.0, 186.0], ["M9", 420.0, 214.0], ["M9", 420.0, 220.0], ["M9", 420.0, 226.0],
  ["M9", 420.0, 254.0], ["M9", 420.0, 260.0], ["M9", 420.0, 266.0], ["M9", 460.0, 14.0], ["M9", 460.0, 20.0], ["M9", 460.0, 26.0],
  ["M9", 460.0, 54.0], ["M9", 460.0, 60.0], ["M9", 460.0, 66.0], ["M9", 460.0, 94.0], ["M9", 460.0, 100.0], ["M9", 460.0, 106.0],
  ["M9", 460.0, 134.0], ["M9", 460.0, 140.0], ["M9", 460.0, 146.0], ["M9", 460.0, 174.0], ["M9", 460.0, 180.0], ["M9", 460.0, 186.0],
  ["M9", 460.0, 214.0], ["M9", 460.0, 220.0], ["M9", 460.0, 226.0], ["M9", 460.0, 254.0], ["M9", 460.0, 260.0], ["M9", 460.0, 266.0],
  ["M9", 500.0, 14.0], ["M9", 500.0, 20.0], ["M9", 500.0, 26.0], ["M9", 500.0, 54.0], ["M9", 500.0, 60.0], ["M9", 500.0, 66.0],
  ["M9", 500.0, 94.0], ["M9", 500.0, 100.0], ["M9", 500.0, 106.0], ["M9", 500.0, 134.0], ["M9", 500.0, 140.0], ["M9", 500.0, 146.0],
  ["M9", 500.0, 174.0], ["M9", 500.0, 180.0], ["M9", 500.0, 186.0], ["M9", 500.0, 214.0], ["M9", 500.0, 220.0], ["M9", 500.0, 226.0],
  ["M9", 500.0, 254.0], ["M9", 500.0, 260.0], ["M9", 500.0, 266.0], ["M9", 460.0, 74.0], ["M9", 460.0, 80.0], ["M9", 460.0, 86.0],
  ["M9", 460.0, 114.0], ["M9", 460.0, 120.0], ["M9", 460.0, 126.0], ["M9", 460.0, 154.0], ["M9", 460.0, 160.0], ["M9", 460.0, 166.0],
  ["M9", 460.0, 194.0], ["M9", 460.0, 200.0], ["M9", 460.0, 206.0], ["M9", 460.0, 234.0], ["M9", 460.0, 240.0], ["M9", 460.0, 246.0],
  ["M9", 500.0, 74.0], ["M9", 500.0, 80.0], ["M9", 500.0, 86.0], ["M9", 500.0, 114.0], ["M9", 500.0, 120.0], ["M9", 500.0, 126.0],
  ["M9", 500.0, 154.0], ["M9", 500.0, 160.0], ["M9", 500.0, 166.0], ["M9", 500.0, 194.0], ["M9", 500.0, 200.0], ["M9", 500.0, 206.0],
  ["M9", 500.0, 234.0], ["M9", 500.0, 240.0], ["M9", 500.0, 246.0],
]
sources.VSS = [
  ["M9", 40.0, 34.0], ["M9", 40.0, 40.0], ["M9", 40.0, 46.0], ["M9", 40.0, 74.0], ["M9", 40.0, 80.0], ["M9", 40.0, 86.0],
  ["M9", 40.0, 114.0], ["M9", 40.0, 120.0], ["M9", 40.0, 126.0], ["M9", 40.0, 154.0], ["M9", 40.0, 160.0], ["M9", 40.0, 166.0],
  ["M9", 40.0, 194.0], ["M9", 40.0, 200.0], ["M9", 40.0, 206.0], ["M9", 40.0, 234.0], ["M9", 40.0, 240.0], ["M9", 40.0, 246.0],
  ["M9", 40.0, 274.0], ["M9", 40.0, 280.0], ["M9", 40.0, 286.0], ["M9", 80.0, 34.0], ["M9", 80.0, 40.0], ["M9", 80.0, 46.0],
  ["M9", 80.0, 74.0], ["M9", 80.0, 80.0], ["M9", 80.0, 86.0], ["M9", 80.0, 114.0], ["M9", 80.0, 120.0], ["M9", 80.0, 126.0],
  ["M9", 80.0, 154.0], ["M9", 80.0, 160.0], ["M9", 80.0, 166.0], ["M9", 80.0, 194.0], ["M9", 80.0, 200.0], ["M9", 80.0, 206.0],
  ["M9", 80.0, 234.0], ["M9", 80.0, 240.0], ["M9", 80.0, 246.0], ["M9", 80.0, 274.0], ["M9", 80.0, 280.0], ["M9", 80.0, 286.0],
  ["M9", 120.0, 34.0], ["M9", 120.0, 40.0], ["M9", 120.0, 46.0], ["M9", 120.0, 74.0], ["M9", 120.0, 80.0], ["M9", 120.0, 86.0],
  ["M9", 120.0, 114.0], ["M9", 120.0, 120.0], ["M9", 120.0, 126.0], ["M9", 120.0, 154.0], ["M9", 120.0, 160.0], ["M9", 120.0, 166.0],
  ["M9", 120.0, 194.0], ["M9", 120.0, 200.0], ["M9", 120.0, 206.0], ["M9", 120.0, 234.0], ["M9", 120.0, 240.0], ["M9", 120.0, 246.0],
  ["M9", 120.0, 274.0], ["M9", 120.0, 280.0], ["M9", 120.0, 286.0], ["M9", 160.0, 34.0], ["M9", 160.0, 40.0], ["M9", 160.0, 46.0],
  ["M9", 160.0, 74.0], ["M9", 160.0, 80.0], ["M9", 160.0, 86.0], ["M9", 160.0, 114.0], ["M9", 160.0, 120.0], ["M9", 160.0, 126.0],
  ["M9", 160.0, 154.0], ["M9", 160.0, 160.0], ["M9", 160.0, 166.0], ["M9", 160.0, 194.0], ["M9", 160.0, 200.0], ["M9", 160.0, 206.0],
  ["M9", 160.0, 234.0], ["M9", 160.0, 240.0], ["M9", 160.0, 246.0], ["M9", 160.0, 274.0], ["M9", 160.0, 280.0], ["M9", 160.0, 286.0],
  ["M9", 200.0, 34.0], ["M9", 200.0, 40.0], ["M9", 200.0, 46.0], ["M9", 200.0, 74.0], ["M9", 200.0, 80.0], ["M9", 200.0, 86.0],
  ["M9", 200.0, 114.0], ["M9", 200.0, 120.0], ["M9", 200.0, 126.0], ["M9", 200.0, 154.0], ["M9", 200.0, 160.0], ["M9", 200.0, 166.0],
  ["M9", 200.0, 194.0], ["M9", 200.0, 200.0], ["M9", 200.0, 206.0], ["M9", 200.0, 234.0], ["M9", 200.0, 240.0], ["M9", 200.0, 246.0],
  ["M9", 200.0, 274.0], ["M9", 200.0, 280.0], ["M9", 200.0, 286.0], ["M9", 240.0, 34.0], ["M9", 240.0, 40.0], ["M9", 240.0, 46.0],
  ["M9", 240.0, 74.0], ["M9", 240.0, 80.0], ["M9", 240.0, 86.0], ["M9", 240.0, 114.0], ["M9", 240.0, 120.0], ["M9", 240.0, 126.0],
  ["M9", 240.0, 154.0], ["M9", 240.0, 160.0], ["M9", 240.0, 166.0], ["M9", 240.0, 194.0], ["M9", 240.0, 200.0], ["M9", 240.0, 206.0],
  ["M9", 240.0, 234.0], ["M9", 240.0, 240.0], ["M9", 240.0, 246.0], ["M9", 240.0, 274.0], ["M9", 240.0, 280.0], ["M9", 240.0, 286.0],
  ["M9", 280.0, 34.0], ["M9", 280.0, 40.0], ["M9", 280.0, 46.0], ["M9", 280.0, 74.0], ["M9", 280.0, 80.0], ["M9", 280.0, 86.0],
  ["M9", 280.0, 114.0], ["M9", 280.0, 120.0], ["M9", 280.0, 126.0], ["M9", 280.0, 154.0], ["M9", 280.0, 160.0], ["M9", 280.0, 166.0],
  ["M9", 280.0, 194.0], ["M9", 280.0, 200.0], ["M9", 280.0, 206.0], ["M9", 280.0, 234.0], ["M9", 280.0, 240.0], ["M9", 280.0, 246.0],
  ["M9", 280.0, 274.0], ["M9", 280.0, 280.0], ["M9", 280.0, 286.0], ["M9", 320.0, 34.0], ["M9", 320.0, 40.0], ["M9", 320.0, 46.0],
  ["M9", 320.0, 74.0], ["M9", 320.0, 80.0], ["M9", 320.0, 86.0], ["M9", 320.0, 114.0], ["M9", 320.0, 120.0], ["M9", 320.0, 126.0],
  ["M9", 320.0, 154.0], ["M9", 320.0, 160.0], ["M9", 320.0, 166.0], ["M9", 320.0, 194.0], ["M9", 320.0, 200.0], ["M9", 320.0, 206.0],
  ["M9", 320.0, 234.0], ["M9", 320.0, 240.0], ["M9", 320.0, 246.0], ["M9", 320.0, 274.0], ["M9", 320.0, 280.0], ["M9", 320.0, 286.0],
  ["M9", 360.0, 34.0], ["M9", 360.0, 40.0], ["M9", 360.0, 46.0], ["M9", 360.0, 74.0], ["M9", 360.0, 80.0], ["M9", 360.0, 86.0],
  ["M9", 360.0, 114.0], ["M9", 360.0, 120.0], ["M9", 360.0, 126.0], ["M9", 360.0, 154.0], ["M9", 360.0, 160.0], ["M9", 360.0, 166.0],
  ["M9", 360.0, 194.0], ["M9", 360.0, 200.0], ["M9", 360.0, 206.0], ["M9", 360.0, 234.0], ["M9", 360.0, 240.0], ["M9", 360.0, 246.0],
  ["M9", 360.0, 274.0], ["M9", 360.0, 280.0], ["M9", 360.0, 286.0], ["M9", 400.0, 34.0], ["M9", 400.0, 40.0], ["M9", 400.0, 46.0],
  ["M9", 400.0, 74.0], ["M9", 400.0, 80.0], ["M9", 400.0, 86.0], ["M9", 400.0, 114.0], ["M9", 400.0, 120.0], ["M9", 400.0, 126.0],
  ["M9", 400.0, 154.0], ["M9", 400.0, 160.0], ["M9", 400.0, 166.0], ["M9", 400.0, 194.0], ["M9", 400.0, 200.0], ["M9", 400.0, 206.0],
  ["M9", 400.0, 234.0], ["M9", 400.0, 240.0], ["M9", 400.0, 246.0], ["M9", 400.0, 274.0], ["M9", 400.0, 280.0], ["M9", 400.0, 286.0],
  ["M9", 440.0, 34.0], ["M9", 440.0, 40.0], ["M9", 440.0, 46.0], ["M9", 440.0, 74.0], ["M9", 440.0, 80.0], ["M9", 440.0, 86.0],
  ["M9", 440.0, 114.0], ["M9", 440.0, 120.0], ["M9", 440.0, 126.0], ["M9", 440.0, 154.0], ["M9", 440.0, 160.0], ["M9", 440.0, 166.0],
  ["M9", 440.0, 194.0], ["M9", 440.0, 200.0], ["M9", 440.0, 206.0], ["M9", 440.0, 234.0], ["M9", 440.0, 240.0], ["M9", 440.0, 246.0],
  ["M9", 440.0, 274.0], ["M9", 440.0, 280.0], ["M9", 440.0, 286.0], ["M9", 480.0, 34.0], ["M9", 480.0, 40.0], ["M9", 480.0, 46.0],
  ["M9", 480.0, 74.0], ["M9", 480.0, 80.0], ["M9", 480.0, 86.0], ["M9", 480.0, 114.0], ["M9", 480.0, 120.0], ["M9", 480.0, 126.0],
  ["M9", 480.0, 154.0], ["M9", 480.0, 160.0], ["M9", 480.0, 166.0], ["M9", 480.0, 194.0], ["M9", 480.0, 200.0], ["M9", 480.0, 206.0],
  ["M9", 480.0, 234.0], ["M9", 480.0, 240.0], ["M9", 480.0, 246.0], ["M9", 480.0, 274.0], ["M9", 480.0, 280.0], ["M9", 480.0, 286.0],
  ["M9", 520.0, 34.0], ["M9", 520.0, 40.0], ["M9", 520.0, 46.0], ["M9", 520.0, 74.0], ["M9", 520.0, 80.0], ["M9", 520.0, 86.0],
  ["M9", 520.0, 114.0], ["M9", 520.0, 120.0], ["M9", 520.0, 126.0], ["M9", 520.0, 154.0], ["M9", 520.0, 160.0], ["M9", 520.0, 166.0],
  ["M9", 520.0, 194.0], ["M9", 520.0, 200.0], ["M9", 520.0, 206.0], ["M9", 520.0, 234.0], ["M9", 520.0, 240.0], ["M9", 520.0, 246.0],
  ["M9", 520.0, 274.0], ["M9", 520.0, 280.0], ["M9", 520.0, 286.0],
]
sources.AVDD = [
  ["M9", 490.0, 89.0], ["M9", 490.0, 95.0], ["M9", 490.0, 101.0], ["M9", 490.0, 129.0], ["M9", 490.0, 135.0], ["M9", 490.0, 141.0],
  ["M9", 490.0, 169.0], ["M9", 490.0, 175.0], ["M9", 490.0, 181.0], ["M9", 490.0, 209.0], ["M9", 490.0, 215.0], ["M9", 490.0, 221.0],
  ["M9", 510.0, 89.0], ["M9", 510.0, 95.0], ["M9", 510.0, 101.0], ["M9", 510.0, 129.0], ["M9", 510.0, 135.0], ["M9", 510.0, 141.0],
  ["M9", 510.0, 169.0], ["M9", 510.0, 175.0], ["M9", 510.0, 181.0], ["M9", 510.0, 209.0], ["M9", 510.0, 215.0], ["M9", 510.0, 221.0],
]

