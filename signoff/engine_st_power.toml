# written by scripts/bump_sources.tcl from the engine's layout
[power]
sources.VDD = [
    ["M9", 26.000, 22.000],
    ["M9", 26.000, 26.000],
    ["M9", 26.000, 30.000],
    ["M9", 26.000, 34.000],
    ["M9", 26.000, 38.000],
    ["M9", 26.000, 62.000],
    ["M9", 26.000, 66.000],
    ["M9", 26.000, 70.000],
    ["M9", 26.000, 74.000],
    ["M9", 26.000, 78.000],
    ["M9", 26.000, 102.000],
    ["M9", 26.000, 106.000],
    ["M9", 26.000, 110.000],
    ["M9", 26.000, 114.000],
    ["M9", 26.000, 118.000],
    ["M9", 26.000, 142.000],
    ["M9", 26.000, 146.000],
    ["M9", 26.000, 150.000],
    ["M9", 26.000, 154.000],
    ["M9", 26.000, 158.000],
    ["M9", 26.000, 182.000],
    ["M9", 26.000, 186.000],
    ["M9", 26.000, 190.000],
    ["M9", 26.000, 194.000],
    ["M9", 26.000, 198.000],
    ["M9", 34.000, 22.000],
    ["M9", 34.000, 26.000],
    ["M9", 34.000, 30.000],
    ["M9", 34.000, 34.000],
    ["M9", 34.000, 38.000],
    ["M9", 34.000, 62.000],
    ["M9", 34.000, 66.000],
    ["M9", 34.000, 70.000],
    ["M9", 34.000, 74.000],
    ["M9", 34.000, 78.000],
    ["M9", 34.000, 102.000],
    ["M9", 34.000, 106.000],
    ["M9", 34.000, 110.000],
    ["M9", 34.000, 114.000],
    ["M9", 34.000, 118.000],
    ["M9", 34.000, 142.000],
    ["M9", 34.000, 146.000],
    ["M9", 34.000, 150.000],
    ["M9", 34.000, 154.000],
    ["M9", 34.000, 158.000],
    ["M9", 34.000, 182.000],
    ["M9", 34.000, 186.000],
    ["M9", 34.000, 190.000],
    ["M9", 34.000, 194.000],
    ["M9", 34.000, 198.000],
    ["M9", 66.000, 22.000],
    ["M9", 66.000, 26.000],
    ["M9", 66.000, 30.000],
    ["M9", 66.000, 34.000],
    ["M9", 66.000, 38.000],
    ["M9", 66.000, 62.000],
    ["M9", 66.000, 66.000],
    ["M9", 66.000, 70.000],
    ["M9", 66.000, 74.000],
    ["M9", 66.000, 78.000],
    ["M9", 66.000, 102.000],
    ["M9", 66.000, 106.000],
    ["M9", 66.000, 110.000],
    ["M9", 66.000, 114.000],
    ["M9", 66.000, 118.000],
    ["M9", 66.000, 142.000],
    ["M9", 66.000, 146.000],
    ["M9", 66.000, 150.000],
    ["M9", 66.000, 154.000],
    ["M9", 66.000, 158.000],
    ["M9", 66.000, 182.000],
    ["M9", 66.000, 186.000],
    ["M9", 66.000, 190.000],
    ["M9", 66.000, 194.000],
    ["M9", 66.000, 198.000],
    ["M9", 74.000, 22.000],
    ["M9", 74.000, 26.000],
    ["M9", 74.000, 30.000],
    ["M9", 74.000, 34.000],
    ["M9", 74.000, 38.000],
    ["M9", 74.000, 62.000],
    ["M9", 74.000, 66.000],
    ["M9", 74.000, 70.000],
    ["M9", 74.000, 74.000],
    ["M9", 74.000, 78.000],
    ["M9", 74.000, 102.000],
    ["M9", 74.000, 106.000],
    ["M9", 74.000, 110.000],
    ["M9", 74.000, 114.000],
    ["M9", 74.000, 118.000],
    ["M9", 74.000, 142.000],
    ["M9", 74.000, 146.000],
    ["M9", 74.000, 150.000],
    ["M9", 74.000, 154.000],
    ["M9", 74.000, 158.000],
    ["M9", 74.000, 182.000],
    ["M9", 74.000, 186.000],
    ["M9", 74.000, 190.000],
    ["M9", 74.000, 194.000],
    ["M9", 74.000, 198.000],
    ["M9", 106.000, 22.000],
    ["M9", 106.000, 26.000],
    ["M9", 106.000, 30.000],
    ["M9", 106.000, 34.000],
    ["M9", 106.000, 38.000],
    ["M9", 106.000, 62.000],
    ["M9", 106.000, 66.000],
    ["M9", 106.000, 70.000],
    ["M9", 106.000, 74.000],
    ["M9", 106.000, 78.000],
    ["M9", 106.000, 102.000],
    ["M9", 106.000, 106.000],
    ["M9", 106.000, 110.000],
    ["M9", 106.000, 114.000],
    ["M9", 106.000, 118.000],
    ["M9", 106.000, 142.000],
    ["M9", 106.000, 146.000],
    ["M9", 106.000, 150.000],
    ["M9", 106.000, 154.000],
    ["M9", 106.000, 158.000],
    ["M9", 106.000, 182.000],
    ["M9", 106.000, 186.000],
    ["M9", 106.000, 190.000],
    ["M9", 106.000, 194.000],
    ["M9", 106.000, 198.000],
    ["M9", 114.000, 22.000],
    ["M9", 114.000, 26.000],
    ["M9", 114.000, 30.000],
    ["M9", 114.000, 34.000],
    ["M9", 114.000, 38.000],
    ["M9", 114.000, 62.000],
    ["M9", 114.000, 66.000],
    ["M9", 114.000, 70.000],
    ["M9", 114.000, 74.000],
    ["M9", 114.000, 78.000],
    ["M9", 114.000, 102.000],
    ["M9", 114.000, 106.000],
    ["M9", 114.000, 110.000],
    ["M9", 114.000, 114.000],
    ["M9", 114.000, 118.000],
    ["M9", 114.000, 142.000],
    ["M9", 114.000, 146.000],
    ["M9", 114.000, 150.000],
    ["M9", 114.000, 154.000],
    ["M9", 114.000, 158.000],
    ["M9", 114.000, 182.000],
    ["M9", 114.000, 186.000],
    ["M9", 114.000, 190.000],
    ["M9", 114.000, 194.000],
    ["M9", 114.000, 198.000],
    ["M9", 146.000, 22.000],
    ["M9", 146.000, 26.000],
    ["M9", 146.000, 30.000],
    ["M9", 146.000, 34.000],
    ["M9", 146.000, 38.000],
    ["M9", 146.000, 62.000],
    ["M9", 146.000, 66.000],
    ["M9", 146.000, 70.000],
    ["M9", 146.000, 74.000],
    ["M9", 146.000, 78.000],
    ["M9", 146.000, 102.000],
    ["M9", 146.000, 106.000],
    ["M9", 146.000, 110.000],
    ["M9", 146.000, 114.000],
    ["M9", 146.000, 118.000],
    ["M9", 146.000, 142.000],
    ["M9", 146.000, 146.000],
    ["M9", 146.000, 150.000],
    ["M9", 146.000, 154.000],
    ["M9", 146.000, 158.000],
    ["M9", 146.000, 182.000],
    ["M9", 146.000, 186.000],
    ["M9", 146.000, 190.000],
    ["M9", 146.000, 194.000],
    ["M9", 146.000, 198.000],
    ["M9", 154.000, 22.000],
    ["M9", 154.000, 26.000],
    ["M9", 154.000, 30.000],
    ["M9", 154.000, 34.000],
    ["M9", 154.000, 38.000],
    ["M9", 154.000, 62.000],
    ["M9", 154.000, 66.000],
    ["M9", 154.000, 70.000],
    ["M9", 154.000, 74.000],
    ["M9", 154.000, 78.000],
    ["M9", 154.000, 102.000],
    ["M9", 154.000, 106.000],
    ["M9", 154.000, 110.000],
    ["M9", 154.000, 114.000],
    ["M9", 154.000, 118.000],
    ["M9", 154.000, 142.000],
    ["M9", 154.000, 146.000],
    ["M9", 154.000, 150.000],
    ["M9", 154.000, 154.000],
    ["M9", 154.000, 158.000],
    ["M9", 154.000, 182.000],
    ["M9", 154.000, 186.000],
    ["M9", 154.000, 190.000],
    ["M9", 154.000, 194.000],
    ["M9", 154.000, 198.000],
    ["M9", 186.000, 22.000],
    ["M9", 186.000, 26.000],
    ["M9", 186.000, 30.000],
    ["M9", 186.000, 34.000],
    ["M9", 186.000, 38.000],
    ["M9", 186.000, 62.000],
    ["M9", 186.000, 66.000],
    ["M9", 186.000, 70.000],
    ["M9", 186.000, 74.000],
    ["M9", 186.000, 78.000],
    ["M9", 186.000, 102.000],
    ["M9", 186.000, 106.000],
    ["M9", 186.000, 110.000],
    ["M9", 186.000, 114.000],
    ["M9", 186.000, 118.000],
    ["M9", 186.000, 142.000],
    ["M9", 186.000, 146.000],
    ["M9", 186.000, 150.000],
    ["M9", 186.000, 154.000],
    ["M9", 186.000, 158.000],
    ["M9", 186.000, 182.000],
    ["M9", 186.000, 186.000],
    ["M9", 186.000, 190.000],
    ["M9", 186.000, 194.000],
    ["M9", 186.000, 198.000],
    ["M9", 194.000, 22.000],
    ["M9", 194.000, 26.000],
    ["M9", 194.000, 30.000],
    ["M9", 194.000, 34.000],
    ["M9", 194.000, 38.000],
    ["M9", 194.000, 62.000],
    ["M9", 194.000, 66.000],
    ["M9", 194.000, 70.000],
    ["M9", 194.000, 74.000],
    ["M9", 194.000, 78.000],
    ["M9", 194.000, 102.000],
    ["M9", 194.000, 106.000],
    ["M9", 194.000, 110.000],
    ["M9", 194.000, 114.000],
    ["M9", 194.000, 118.000],
    ["M9", 194.000, 142.000],
    ["M9", 194.000, 146.000],
    ["M9", 194.000, 150.000],
    ["M9", 194.000, 154.000],
    ["M9", 194.000, 158.000],
    ["M9", 194.000, 182.000],
    ["M9", 194.000, 186.000],
    ["M9", 194.000, 190.000],
    ["M9", 194.000, 194.000],
    ["M9", 194.000, 198.000],
    ["M9", 226.000, 22.000],
    ["M9", 226.000, 26.000],
    ["M9", 226.000, 30.000],
    ["M9", 226.000, 34.000],
    ["M9", 226.000, 38.000],
    ["M9", 226.000, 62.000],
    ["M9", 226.000, 66.000],
    ["M9", 226.000, 70.000],
    ["M9", 226.000, 74.000],
    ["M9", 226.000, 78.000],
    ["M9", 226.000, 102.000],
    ["M9", 226.000, 106.000],
    ["M9", 226.000, 110.000],
    ["M9", 226.000, 114.000],
    ["M9", 226.000, 118.000],
    ["M9", 226.000, 142.000],
    ["M9", 226.000, 146.000],
    ["M9", 226.000, 150.000],
    ["M9", 226.000, 154.000],
    ["M9", 226.000, 158.000],
    ["M9", 226.000, 182.000],
    ["M9", 226.000, 186.000],
    ["M9", 226.000, 190.000],
    ["M9", 226.000, 194.000],
    ["M9", 226.000, 198.000],
    ["M9", 234.000, 22.000],
    ["M9", 234.000, 26.000],
    ["M9", 234.000, 30.000],
    ["M9", 234.000, 34.000],
    ["M9", 234.000, 38.000],
    ["M9", 234.000, 62.000],
    ["M9", 234.000, 66.000],
    ["M9", 234.000, 70.000],
    ["M9", 234.000, 74.000],
    ["M9", 234.000, 78.000],
    ["M9", 234.000, 102.000],
    ["M9", 234.000, 106.000],
    ["M9", 234.000, 110.000],
    ["M9", 234.000, 114.000],
    ["M9", 234.000, 118.000],
    ["M9", 234.000, 142.000],
    ["M9", 234.000, 146.000],
    ["M9", 234.000, 150.000],
    ["M9", 234.000, 154.000],
    ["M9", 234.000, 158.000],
    ["M9", 234.000, 182.000],
    ["M9", 234.000, 186.000],
    ["M9", 234.000, 190.000],
    ["M9", 234.000, 194.000],
    ["M9", 234.000, 198.000],
    ["M9", 266.000, 22.000],
    ["M9", 266.000, 26.000],
    ["M9", 266.000, 30.000],
    ["M9", 266.000, 34.000],
    ["M9", 266.000, 38.000],
    ["M9", 266.000, 62.000],
    ["M9", 266.000, 66.000],
    ["M9", 266.000, 70.000],
    ["M9", 266.000, 74.000],
    ["M9", 266.000, 78.000],
    ["M9", 266.000, 102.000],
    ["M9", 266.000, 106.000],
    ["M9", 266.000, 110.000],
    ["M9", 266.000, 114.000],
    ["M9", 266.000, 118.000],
    ["M9", 266.000, 142.000],
    ["M9", 266.000, 146.000],
    ["M9", 266.000, 150.000],
    ["M9", 266.000, 154.000],
    ["M9", 266.000, 158.000],
    ["M9", 266.000, 182.000],
    ["M9", 266.000, 186.000],
    ["M9", 266.000, 190.000],
    ["M9", 266.000, 194.000],
    ["M9", 266.000, 198.000],
    ["M9", 274.000, 22.000],
    ["M9", 274.000, 26.000],
    ["M9", 274.000, 30.000],
    ["M9", 274.000, 34.000],
    ["M9", 274.000, 38.000],
    ["M9", 274.000, 62.000],
    ["M9", 274.000, 66.000],
    ["M9", 274.000, 70.000],
    ["M9", 274.000, 74.000],
    ["M9", 274.000, 78.000],
    ["M9", 274.000, 102.000],
    ["M9", 274.000, 106.000],
    ["M9", 274.000, 110.000],
    ["M9", 274.000, 114.000],
    ["M9", 274.000, 118.000],
    ["M9", 274.000, 142.000],
    ["M9", 274.000, 146.000],
    ["M9", 274.000, 150.000],
    ["M9", 274.000, 154.000],
    ["M9", 274.000, 158.000],
    ["M9", 274.000, 182.000],
    ["M9", 274.000, 186.000],
    ["M9", 274.000, 190.000],
    ["M9", 274.000, 194.000],
    ["M9", 274.000, 198.000],
    ["M9", 306.000, 22.000],
    ["M9", 306.000, 26.000],
    ["M9", 306.000, 30.000],
    ["M9", 306.000, 34.000],
    ["M9", 306.000, 38.000],
    ["M9", 306.000, 62.000],
    ["M9", 306.000, 66.000],
    ["M9", 306.000, 70.000],
    ["M9", 306.000, 74.000],
    ["M9", 306.000, 78.000],
    ["M9", 306.000, 102.000],
    ["M9", 306.000, 106.000],
    ["M9", 306.000, 110.000],
    ["M9", 306.000, 114.000],
    ["M9", 306.000, 118.000],
    ["M9", 306.000, 142.000],
    ["M9", 306.000, 146.000],
    ["M9", 306.000, 150.000],
    ["M9", 306.000, 154.000],
    ["M9", 306.000, 158.000],
    ["M9", 306.000, 182.000],
    ["M9", 306.000, 186.000],
    ["M9", 306.000, 190.000],
    ["M9", 306.000, 194.000],
    ["M9", 306.000, 198.000],
    ["M9", 314.000, 22.000],
    ["M9", 314.000, 26.000],
    ["M9", 314.000, 30.000],
    ["M9", 314.000, 34.000],
    ["M9", 314.000, 38.000],
    ["M9", 314.000, 62.000],
    ["M9", 314.000, 66.000],
    ["M9", 314.000, 70.000],
    ["M9", 314.000, 74.000],
    ["M9", 314.000, 78.000],
    ["M9", 314.000, 102.000],
    ["M9", 314.000, 106.000],
    ["M9", 314.000, 110.000],
    ["M9", 314.000, 114.000],
    ["M9", 314.000, 118.000],
    ["M9", 314.000, 142.000],
    ["M9", 314.000, 146.000],
    ["M9", 314.000, 150.000],
    ["M9", 314.000, 154.000],
    ["M9", 314.000, 158.000],
    ["M9", 314.000, 182.000],
    ["M9", 314.000, 186.000],
    ["M9", 314.000, 190.000],
    ["M9", 314.000, 194.000],
    ["M9", 314.000, 198.000],
    ["M9", 346.000, 22.000],
    ["M9", 346.000, 26.000],
    ["M9", 346.000, 30.000],
    ["M9", 346.000, 34.000],
    ["M9", 346.000, 38.000],
    ["M9", 346.000, 62.000],
    ["M9", 346.000, 66.000],
    ["M9", 346.000, 70.000],
    ["M9", 346.000, 74.000],
    ["M9", 346.000, 78.000],
    ["M9", 346.000, 102.000],
    ["M9", 346.000, 106.000],
    ["M9", 346.000, 110.000],
    ["M9", 346.000, 114.000],
    ["M9", 346.000, 118.000],
    ["M9", 346.000, 142.000],
    ["M9", 346.000, 146.000],
    ["M9", 346.000, 150.000],
    ["M9", 346.000, 154.000],
    ["M9", 346.000, 158.000],
    ["M9", 346.000, 182.000],
    ["M9", 346.000, 186.000],
    ["M9", 346.000, 190.000],
    ["M9", 346.000, 194.000],
    ["M9", 346.000, 198.000],
    ["M9", 354.000, 22.000],
    ["M9", 354.000, 26.000],
    ["M9", 354.000, 30.000],
    ["M9", 354.000, 34.000],
    ["M9", 354.000, 38.000],
    ["M9", 354.000, 62.000],
    ["M9", 354.000, 66.000],
    ["M9", 354.000, 70.000],
    ["M9", 354.000, 74.000],
    ["M9", 354.000, 78.000],
    ["M9", 354.000, 102.000],
    ["M9", 354.000, 106.000],
    ["M9", 354.000, 110.000],
    ["M9", 354.000, 114.000],
    ["M9", 354.000, 118.000],
    ["M9", 354.000, 142.000],
    ["M9", 354.000, 146.000],
    ["M9", 354.000, 150.000],
    ["M9", 354.000, 154.000],
    ["M9", 354.000, 158.000],
    ["M9", 354.000, 182.000],
    ["M9", 354.000, 186.000],
    ["M9", 354.000, 190.000],
    ["M9", 354.000, 194.000],
    ["M9", 354.000, 198.000],
    ["M9", 386.000, 22.000],
    ["M9", 386.000, 26.000],
    ["M9", 386.000, 30.000],
    ["M9", 386.000, 34.000],
    ["M9", 386.000, 38.000],
    ["M9", 386.000, 62.000],
    ["M9", 386.000, 66.000],
    ["M9", 386.000, 70.000],
    ["M9", 386.000, 74.000],
    ["M9", 386.000, 78.000],
    ["M9", 386.000, 102.000],
    ["M9", 386.000, 106.000],
    ["M9", 386.000, 110.000],
    ["M9", 386.000, 114.000],
    ["M9", 386.000, 118.000],
    ["M9", 386.000, 142.000],
    ["M9", 386.000, 146.000],
    ["M9", 386.000, 150.000],
    ["M9", 386.000, 154.000],
    ["M9", 386.000, 158.000],
    ["M9", 386.000, 182.000],
    ["M9", 386.000, 186.000],
    ["M9", 386.000, 190.000],
    ["M9", 386.000, 194.000],
    ["M9", 386.000, 198.000],
    ["M9", 394.000, 22.000],
    ["M9", 394.000, 26.000],
    ["M9", 394.000, 30.000],
    ["M9", 394.000, 34.000],
    ["M9", 394.000, 38.000],
    ["M9", 394.000, 62.000],
    ["M9", 394.000, 66.000],
    ["M9", 394.000, 70.000],
    ["M9", 394.000, 74.000],
    ["M9", 394.000, 78.000],
    ["M9", 394.000, 102.000],
    ["M9", 394.000, 106.000],
    ["M9", 394.000, 110.000],
    ["M9", 394.000, 114.000],
    ["M9", 394.000, 118.000],
    ["M9", 394.000, 142.000],
    ["M9", 394.000, 146.000],
    ["M9", 394.000, 150.000],
    ["M9", 394.000, 154.000],
    ["M9", 394.000, 158.000],
    ["M9", 394.000, 182.000],
    ["M9", 394.000, 186.000],
    ["M9", 394.000, 190.000],
    ["M9", 394.000, 194.000],
    ["M9", 394.000, 198.000],
    ["M9", 426.000, 22.000],
    ["M9", 426.000, 26.000],
    ["M9", 426.000, 30.000],
    ["M9", 426.000, 34.000],
    ["M9", 426.000, 38.000],
    ["M9", 426.000, 62.000],
    ["M9", 426.000, 66.000],
    ["M9", 426.000, 70.000],
    ["M9", 426.000, 74.000],
    ["M9", 426.000, 78.000],
    ["M9", 426.000, 102.000],
    ["M9", 426.000, 106.000],
    ["M9", 426.000, 110.000],
    ["M9", 426.000, 114.000],
    ["M9", 426.000, 118.000],
    ["M9", 426.000, 142.000],
    ["M9", 426.000, 146.000],
    ["M9", 426.000, 150.000],
    ["M9", 426.000, 154.000],
    ["M9", 426.000, 158.000],
    ["M9", 426.000, 182.000],
    ["M9", 426.000, 186.000],
    ["M9", 426.000, 190.000],
    ["M9", 426.000, 194.000],
    ["M9", 426.000, 198.000],
    ["M9", 434.000, 22.000],
    ["M9", 434.000, 26.000],
    ["M9", 434.000, 30.000],
    ["M9", 434.000, 34.000],
    ["M9", 434.000, 38.000],
    ["M9", 434.000, 62.000],
    ["M9", 434.000, 66.000],
    ["M9", 434.000, 70.000],
    ["M9", 434.000, 74.000],
    ["M9", 434.000, 78.000],
    ["M9", 434.000, 102.000],
    ["M9", 434.000, 106.000],
    ["M9", 434.000, 110.000],
    ["M9", 434.000, 114.000],
    ["M9", 434.000, 118.000],
    ["M9", 434.000, 142.000],
    ["M9", 434.000, 146.000],
    ["M9", 434.000, 150.000],
    ["M9", 434.000, 154.000],
    ["M9", 434.000, 158.000],
    ["M9", 434.000, 182.000],
    ["M9", 434.000, 186.000],
    ["M9", 434.000, 190.000],
    ["M9", 434.000, 194.000],
    ["M9", 434.000, 198.000],
]
sources.VSS = [
    ["M9", 6.000, 2.000],
    ["M9", 6.000, 6.000],
    ["M9", 6.000, 10.000],
    ["M9", 6.000, 14.000],
    ["M9", 6.000, 18.000],
    ["M9", 6.000, 42.000],
    ["M9", 6.000, 46.000],
    ["M9", 6.000, 50.000],
    ["M9", 6.000, 54.000],
    ["M9", 6.000, 58.000],
    ["M9", 6.000, 82.000],
    ["M9", 6.000, 86.000],
    ["M9", 6.000, 90.000],
    ["M9", 6.000, 94.000],
    ["M9", 6.000, 98.000],
    ["M9", 6.000, 122.000],
    ["M9", 6.000, 126.000],
    ["M9", 6.000, 130.000],
    ["M9", 6.000, 134.000],
    ["M9", 6.000, 138.000],
    ["M9", 6.000, 162.000],
    ["M9", 6.000, 166.000],
    ["M9", 6.000, 170.000],
    ["M9", 6.000, 174.000],
    ["M9", 6.000, 178.000],
    ["M9", 6.000, 202.000],
    ["M9", 6.000, 206.000],
    ["M9", 6.000, 210.000],
    ["M9", 6.000, 214.000],
    ["M9", 6.000, 218.000],
    ["M9", 14.000, 2.000],
    ["M9", 14.000, 6.000],
    ["M9", 14.000, 10.000],
    ["M9", 14.000, 14.000],
    ["M9", 14.000, 18.000],
    ["M9", 14.000, 42.000],
    ["M9", 14.000, 46.000],
    ["M9", 14.000, 50.000],
    ["M9", 14.000, 54.000],
    ["M9", 14.000, 58.000],
    ["M9", 14.000, 82.000],
    ["M9", 14.000, 86.000],
    ["M9", 14.000, 90.000],
    ["M9", 14.000, 94.000],
    ["M9", 14.000, 98.000],
    ["M9", 14.000, 122.000],
    ["M9", 14.000, 126.000],
    ["M9", 14.000, 130.000],
    ["M9", 14.000, 134.000],
    ["M9", 14.000, 138.000],
    ["M9", 14.000, 162.000],
    ["M9", 14.000, 166.000],
    ["M9", 14.000, 170.000],
    ["M9", 14.000, 174.000],
    ["M9", 14.000, 178.000],
    ["M9", 14.000, 202.000],
    ["M9", 14.000, 206.000],
    ["M9", 14.000, 210.000],
    ["M9", 14.000, 214.000],
    ["M9", 14.000, 218.000],
    ["M9", 46.000, 2.000],
    ["M9", 46.000, 6.000],
    ["M9", 46.000, 10.000],
    ["M9", 46.000, 14.000],
    ["M9", 46.000, 18.000],
    ["M9", 46.000, 42.000],
    ["M9", 46.000, 46.000],
    ["M9", 46.000, 50.000],
    ["M9", 46.000, 54.000],
    ["M9", 46.000, 58.000],
    ["M9", 46.000, 82.000],
    ["M9", 46.000, 86.000],
    ["M9", 46.000, 90.000],
    ["M9", 46.000, 94.000],
    ["M9", 46.000, 98.000],
    ["M9", 46.000, 122.000],
    ["M9", 46.000, 126.000],
    ["M9", 46.000, 130.000],
    ["M9", 46.000, 134.000],
    ["M9", 46.000, 138.000],
    ["M9", 46.000, 162.000],
    ["M9", 46.000, 166.000],
    ["M9", 46.000, 170.000],
    ["M9", 46.000, 174.000],
    ["M9", 46.000, 178.000],
    ["M9", 46.000, 202.000],
    ["M9", 46.000, 206.000],
    ["M9", 46.000, 210.000],
    ["M9", 46.000, 214.000],
    ["M9", 46.000, 218.000],
    ["M9", 54.000, 2.000],
    ["M9", 54.000, 6.000],
    ["M9", 54.000, 10.000],
    ["M9", 54.000, 14.000],
    ["M9", 54.000, 18.000],
    ["M9", 54.000, 42.000],
    ["M9", 54.000, 46.000],
    ["M9", 54.000, 50.000],
    ["M9", 54.000, 54.000],
    ["M9", 54.000, 58.000],
    ["M9", 54.000, 82.000],
    ["M9", 54.000, 86.000],
    ["M9", 54.000, 90.000],
    ["M9", 54.000, 94.000],
    ["M9", 54.000, 98.000],
    ["M9", 54.000, 122.000],
    ["M9", 54.000, 126.000],
    ["M9", 54.000, 130.000],
    ["M9", 54.000, 134.000],
    ["M9", 54.000, 138.000],
    ["M9", 54.000, 162.000],
    ["M9", 54.000, 166.000],
    ["M9", 54.000, 170.000],
    ["M9", 54.000, 174.000],
    ["M9", 54.000, 178.000],
    ["M9", 54.000, 202.000],
    ["M9", 54.000, 206.000],
    ["M9", 54.000, 210.000],
    ["M9", 54.000, 214.000],
    ["M9", 54.000, 218.000],
    ["M9", 86.000, 2.000],
    ["M9", 86.000, 6.000],
    ["M9", 86.000, 10.000],
    ["M9", 86.000, 14.000],
    ["M9", 86.000, 18.000],
    ["M9", 86.000, 42.000],
    ["M9", 86.000, 46.000],
    ["M9", 86.000, 50.000],
    ["M9", 86.000, 54.000],
    ["M9", 86.000, 58.000],
    ["M9", 86.000, 82.000],
    ["M9", 86.000, 86.000],
    ["M9", 86.000, 90.000],
    ["M9", 86.000, 94.000],
    ["M9", 86.000, 98.000],
    ["M9", 86.000, 122.000],
    ["M9", 86.000, 126.000],
    ["M9", 86.000, 130.000],
    ["M9", 86.000, 134.000],
    ["M9", 86.000, 138.000],
    ["M9", 86.000, 162.000],
    ["M9", 86.000, 166.000],
    ["M9", 86.000, 170.000],
    ["M9", 86.000, 174.000],
    ["M9", 86.000, 178.000],
    ["M9", 86.000, 202.000],
    ["M9", 86.000, 206.000],
    ["M9", 86.000, 210.000],
    ["M9", 86.000, 214.000],
    ["M9", 86.000, 218.000],
    ["M9", 94.000, 2.000],
    ["M9", 94.000, 6.000],
    ["M9", 94.000, 10.000],
    ["M9", 94.000, 14.000],
    ["M9", 94.000, 18.000],
    ["M9", 94.000, 42.000],
    ["M9", 94.000, 46.000],
    ["M9", 94.000, 50.000],
    ["M9", 94.000, 54.000],
    ["M9", 94.000, 58.000],
    ["M9", 94.000, 82.000],
    ["M9", 94.000, 86.000],
    ["M9", 94.000, 90.000],
    ["M9", 94.000, 94.000],
    ["M9", 94.000, 98.000],
    ["M9", 94.000, 122.000],
    ["M9", 94.000, 126.000],
    ["M9", 94.000, 130.000],
    ["M9", 94.000, 134.000],
    ["M9", 94.000, 138.000],
    ["M9", 94.000, 162.000],
    ["M9", 94.000, 166.000],
    ["M9", 94.000, 170.000],
    ["M9", 94.000, 174.000],
    ["M9", 94.000, 178.000],
    ["M9", 94.000, 202.000],
    ["M9", 94.000, 206.000],
    ["M9", 94.000, 210.000],
    ["M9", 94.000, 214.000],
    ["M9", 94.000, 218.000],
    ["M9", 126.000, 2.000],
    ["M9", 126.000, 6.000],
    ["M9", 126.000, 10.000],
    ["M9", 126.000, 14.000],
    ["M9", 126.000, 18.000],
    ["M9", 126.000, 42.000],
    ["M9", 126.000, 46.000],
    ["M9", 126.000, 50.000],
    ["M9", 126.000, 54.000],
    ["M9", 126.000, 58.000],
    ["M9", 126.000, 82.000],
    ["M9", 126.000, 86.000],
    ["M9", 126.000, 90.000],
    ["M9", 126.000, 94.000],
    ["M9", 126.000, 98.000],
    ["M9", 126.000, 122.000],
    ["M9", 126.000, 126.000],
    ["M9", 126.000, 130.000],
    ["M9", 126.000, 134.000],
    ["M9", 126.000, 138.000],
    ["M9", 126.000, 162.000],
    ["M9", 126.000, 166.000],
    ["M9", 126.000, 170.000],
    ["M9", 126.000, 174.000],
    ["M9", 126.000, 178.000],
    ["M9", 126.000, 202.000],
    ["M9", 126.000, 206.000],
    ["M9", 126.000, 210.000],
    ["M9", 126.000, 214.000],
    ["M9", 126.000, 218.000],
    ["M9", 134.000, 2.000],
    ["M9", 134.000, 6.000],
    ["M9", 134.000, 10.000],
    ["M9", 134.000, 14.000],
    ["M9", 134.000, 18.000],
    ["M9", 134.000, 42.000],
    ["M9", 134.000, 46.000],
    ["M9", 134.000, 50.000],
    ["M9", 134.000, 54.000],
    ["M9", 134.000, 58.000],
    ["M9", 134.000, 82.000],
    ["M9", 134.000, 86.000],
    ["M9", 134.000, 90.000],
    ["M9", 134.000, 94.000],
    ["M9", 134.000, 98.000],
    ["M9", 134.000, 122.000],
    ["M9", 134.000, 126.000],
    ["M9", 134.000, 130.000],
    ["M9", 134.000, 134.000],
    ["M9", 134.000, 138.000],
    ["M9", 134.000, 162.000],
    ["M9", 134.000, 166.000],
    ["M9", 134.000, 170.000],
    ["M9", 134.000, 174.000],
    ["M9", 134.000, 178.000],
    ["M9", 134.000, 202.000],
    ["M9", 134.000, 206.000],
    ["M9", 134.000, 210.000],
    ["M9", 134.000, 214.000],
    ["M9", 134.000, 218.000],
    ["M9", 166.000, 2.000],
    ["M9", 166.000, 6.000],
    ["M9", 166.000, 10.000],
    ["M9", 166.000, 14.000],
    ["M9", 166.000, 18.000],
    ["M9", 166.000, 42.000],
    ["M9", 166.000, 46.000],
    ["M9", 166.000, 50.000],
    ["M9", 166.000, 54.000],
    ["M9", 166.000, 58.000],
    ["M9", 166.000, 82.000],
    ["M9", 166.000, 86.000],
    ["M9", 166.000, 90.000],
    ["M9", 166.000, 94.000],
    ["M9", 166.000, 98.000],
    ["M9", 166.000, 122.000],
    ["M9", 166.000, 126.000],
    ["M9", 166.000, 130.000],
    ["M9", 166.000, 134.000],
    ["M9", 166.000, 138.000],
    ["M9", 166.000, 162.000],
    ["M9", 166.000, 166.000],
    ["M9", 166.000, 170.000],
    ["M9", 166.000, 174.000],
    ["M9", 166.000, 178.000],
    ["M9", 166.000, 202.000],
    ["M9", 166.000, 206.000],
    ["M9", 166.000, 210.000],
    ["M9", 166.000, 214.000],
    ["M9", 166.000, 218.000],
    ["M9", 174.000, 2.000],
    ["M9", 174.000, 6.000],
    ["M9", 174.000, 10.000],
    ["M9", 174.000, 14.000],
    ["M9", 174.000, 18.000],
    ["M9", 174.000, 42.000],
    ["M9", 174.000, 46.000],
    ["M9", 174.000, 50.000],
    ["M9", 174.000, 54.000],
    ["M9", 174.000, 58.000],
    ["M9", 174.000, 82.000],
    ["M9", 174.000, 86.000],
    ["M9", 174.000, 90.000],
    ["M9", 174.000, 94.000],
    ["M9", 174.000, 98.000],
    ["M9", 174.000, 122.000],
    ["M9", 174.000, 126.000],
    ["M9", 174.000, 130.000],
    ["M9", 174.000, 134.000],
    ["M9", 174.000, 138.000],
    ["M9", 174.000, 162.000],
    ["M9", 174.000, 166.000],
    ["M9", 174.000, 170.000],
    ["M9", 174.000, 174.000],
    ["M9", 174.000, 178.000],
    ["M9", 174.000, 202.000],
    ["M9", 174.000, 206.000],
    ["M9", 174.000, 210.000],
    ["M9", 174.000, 214.000],
    ["M9", 174.000, 218.000],
    ["M9", 206.000, 2.000],
    ["M9", 206.000, 6.000],
    ["M9", 206.000, 10.000],
    ["M9", 206.000, 14.000],
    ["M9", 206.000, 18.000],
    ["M9", 206.000, 42.000],
    ["M9", 206.000, 46.000],
    ["M9", 206.000, 50.000],
    ["M9", 206.000, 54.000],
    ["M9", 206.000, 58.000],
    ["M9", 206.000, 82.000],
    ["M9", 206.000, 86.000],
    ["M9", 206.000, 90.000],
    ["M9", 206.000, 94.000],
    ["M9", 206.000, 98.000],
    ["M9", 206.000, 122.000],
    ["M9", 206.000, 126.000],
    ["M9", 206.000, 130.000],
    ["M9", 206.000, 134.000],
    ["M9", 206.000, 138.000],
    ["M9", 206.000, 162.000],
    ["M9", 206.000, 166.000],
    ["M9", 206.000, 170.000],
    ["M9", 206.000, 174.000],
    ["M9", 206.000, 178.000],
    ["M9", 206.000, 202.000],
    ["M9", 206.000, 206.000],
    ["M9", 206.000, 210.000],
    ["M9", 206.000, 214.000],
    ["M9", 206.000, 218.000],
    ["M9", 214.000, 2.000],
    ["M9", 214.000, 6.000],
    ["M9", 214.000, 10.000],
    ["M9", 214.000, 14.000],
    ["M9", 214.000, 18.000],
    ["M9", 214.000, 42.000],
    ["M9", 214.000, 46.000],
    ["M9", 214.000, 50.000],
    ["M9", 214.000, 54.000],
    ["M9", 214.000, 58.000],
    ["M9", 214.000, 82.000],
    ["M9", 214.000, 86.000],
    ["M9", 214.000, 90.000],
    ["M9", 214.000, 94.000],
    ["M9", 214.000, 98.000],
    ["M9", 214.000, 122.000],
    ["M9", 214.000, 126.000],
    ["M9", 214.000, 130.000],
    ["M9", 214.000, 134.000],
    ["M9", 214.000, 138.000],
    ["M9", 214.000, 162.000],
    ["M9", 214.000, 166.000],
    ["M9", 214.000, 170.000],
    ["M9", 214.000, 174.000],
    ["M9", 214.000, 178.000],
    ["M9", 214.000, 202.000],
    ["M9", 214.000, 206.000],
    ["M9", 214.000, 210.000],
    ["M9", 214.000, 214.000],
    ["M9", 214.000, 218.000],
    ["M9", 246.000, 2.000],
    ["M9", 246.000, 6.000],
    ["M9", 246.000, 10.000],
    ["M9", 246.000, 14.000],
    ["M9", 246.000, 18.000],
    ["M9", 246.000, 42.000],
    ["M9", 246.000, 46.000],
    ["M9", 246.000, 50.000],
    ["M9", 246.000, 54.000],
    ["M9", 246.000, 58.000],
    ["M9", 246.000, 82.000],
    ["M9", 246.000, 86.000],
    ["M9", 246.000, 90.000],
    ["M9", 246.000, 94.000],
    ["M9", 246.000, 98.000],
    ["M9", 246.000, 122.000],
    ["M9", 246.000, 126.000],
    ["M9", 246.000, 130.000],
    ["M9", 246.000, 134.000],
    ["M9", 246.000, 138.000],
    ["M9", 246.000, 162.000],
    ["M9", 246.000, 166.000],
    ["M9", 246.000, 170.000],
    ["M9", 246.000, 174.000],
    ["M9", 246.000, 178.000],
    ["M9", 246.000, 202.000],
    ["M9", 246.000, 206.000],
    ["M9", 246.000, 210.000],
    ["M9", 246.000, 214.000],
    ["M9", 246.000, 218.000],
    ["M9", 254.000, 2.000],
    ["M9", 254.000, 6.000],
    ["M9", 254.000, 10.000],
    ["M9", 254.000, 14.000],
    ["M9", 254.000, 18.000],
    ["M9", 254.000, 42.000],
    ["M9", 254.000, 46.000],
    ["M9", 254.000, 50.000],
    ["M9", 254.000, 54.000],
    ["M9", 254.000, 58.000],
    ["M9", 254.000, 82.000],
    ["M9", 254.000, 86.000],
    ["M9", 254.000, 90.000],
    ["M9", 254.000, 94.000],
    ["M9", 254.000, 98.000],
    ["M9", 254.000, 122.000],
    ["M9", 254.000, 126.000],
    ["M9", 254.000, 130.000],
    ["M9", 254.000, 134.000],
    ["M9", 254.000, 138.000],
    ["M9", 254.000, 162.000],
    ["M9", 254.000, 166.000],
    ["M9", 254.000, 170.000],
    ["M9", 254.000, 174.000],
    ["M9", 254.000, 178.000],
    ["M9", 254.000, 202.000],
    ["M9", 254.000, 206.000],
    ["M9", 254.000, 210.000],
    ["M9", 254.000, 214.000],
    ["M9", 254.000, 218.000],
    ["M9", 286.000, 2.000],
    ["M9", 286.000, 6.000],
    ["M9", 286.000, 10.000],
    ["M9", 286.000, 14.000],
    ["M9", 286.000, 18.000],
    ["M9", 286.000, 42.000],
    ["M9", 286.000, 46.000],
    ["M9", 286.000, 50.000],
    ["M9", 286.000, 54.000],
    ["M9", 286.000, 58.000],
    ["M9", 286.000, 82.000],
    ["M9", 286.000, 86.000],
    ["M9", 286.000, 90.000],
    ["M9", 286.000, 94.000],
    ["M9", 286.000, 98.000],
    ["M9", 286.000, 122.000],
    ["M9", 286.000, 126.000],
    ["M9", 286.000, 130.000],
    ["M9", 286.000, 134.000],
    ["M9", 286.000, 138.000],
    ["M9", 286.000, 162.000],
    ["M9", 286.000, 166.000],
    ["M9", 286.000, 170.000],
    ["M9", 286.000, 174.000],
    ["M9", 286.000, 178.000],
    ["M9", 286.000, 202.000],
    ["M9", 286.000, 206.000],
    ["M9", 286.000, 210.000],
    ["M9", 286.000, 214.000],
    ["M9", 286.000, 218.000],
    ["M9", 294.000, 2.000],
    ["M9", 294.000, 6.000],
    ["M9", 294.000, 10.000],
    ["M9", 294.000, 14.000],
    ["M9", 294.000, 18.000],
    ["M9", 294.000, 42.000],
    ["M9", 294.000, 46.000],
    ["M9", 294.000, 50.000],
    ["M9", 294.000, 54.000],
    ["M9", 294.000, 58.000],
    ["M9", 294.000, 82.000],
    ["M9", 294.000, 86.000],
    ["M9", 294.000, 90.000],
    ["M9", 294.000, 94.000],
    ["M9", 294.000, 98.000],
    ["M9", 294.000, 122.000],
    ["M9", 294.000, 126.000],
    ["M9", 294.000, 130.000],
    ["M9", 294.000, 134.000],
    ["M9", 294.000, 138.000],
    ["M9", 294.000, 162.000],
    ["M9", 294.000, 166.000],
    ["M9", 294.000, 170.000],
    ["M9", 294.000, 174.000],
    ["M9", 294.000, 178.000],
    ["M9", 294.000, 202.000],
    ["M9", 294.000, 206.000],
    ["M9", 294.000, 210.000],
    ["M9", 294.000, 214.000],
    ["M9", 294.000, 218.000],
    ["M9", 326.000, 2.000],
    ["M9", 326.000, 6.000],
    ["M9", 326.000, 10.000],
    ["M9", 326.000, 14.000],
    ["M9", 326.000, 18.000],
    ["M9", 326.000, 42.000],
    ["M9", 326.000, 46.000],
    ["M9", 326.000, 50.000],
    ["M9", 326.000, 54.000],
    ["M9", 326.000, 58.000],
    ["M9", 326.000, 82.000],
    ["M9", 326.000, 86.000],
    ["M9", 326.000, 90.000],
    ["M9", 326.000, 94.000],
    ["M9", 326.000, 98.000],
    ["M9", 326.000, 122.000],
    ["M9", 326.000, 126.000],
    ["M9", 326.000, 130.000],
    ["M9", 326.000, 134.000],
    ["M9", 326.000, 138.000],
    ["M9", 326.000, 162.000],
    ["M9", 326.000, 166.000],
    ["M9", 326.000, 170.000],
    ["M9", 326.000, 174.000],
    ["M9", 326.000, 178.000],
    ["M9", 326.000, 202.000],
    ["M9", 326.000, 206.000],
    ["M9", 326.000, 210.000],
    ["M9", 326.000, 214.000],
    ["M9", 326.000, 218.000],
    ["M9", 334.000, 2.000],
    ["M9", 334.000, 6.000],
    ["M9", 334.000, 10.000],
    ["M9", 334.000, 14.000],
    ["M9", 334.000, 18.000],
    ["M9", 334.000, 42.000],
    ["M9", 334.000, 46.000],
    ["M9", 334.000, 50.000],
    ["M9", 334.000, 54.000],
    ["M9", 334.000, 58.000],
    ["M9", 334.000, 82.000],
    ["M9", 334.000, 86.000],
    ["M9", 334.000, 90.000],
    ["M9", 334.000, 94.000],
    ["M9", 334.000, 98.000],
    ["M9", 334.000, 122.000],
    ["M9", 334.000, 126.000],
    ["M9", 334.000, 130.000],
    ["M9", 334.000, 134.000],
    ["M9", 334.000, 138.000],
    ["M9", 334.000, 162.000],
    ["M9", 334.000, 166.000],
    ["M9", 334.000, 170.000],
    ["M9", 334.000, 174.000],
    ["M9", 334.000, 178.000],
    ["M9", 334.000, 202.000],
    ["M9", 334.000, 206.000],
    ["M9", 334.000, 210.000],
    ["M9", 334.000, 214.000],
    ["M9", 334.000, 218.000],
    ["M9", 366.000, 2.000],
    ["M9", 366.000, 6.000],
    ["M9", 366.000, 10.000],
    ["M9", 366.000, 14.000],
    ["M9", 366.000, 18.000],
    ["M9", 366.000, 42.000],
    ["M9", 366.000, 46.000],
    ["M9", 366.000, 50.000],
    ["M9", 366.000, 54.000],
    ["M9", 366.000, 58.000],
    ["M9", 366.000, 82.000],
    ["M9", 366.000, 86.000],
    ["M9", 366.000, 90.000],
    ["M9", 366.000, 94.000],
    ["M9", 366.000, 98.000],
    ["M9", 366.000, 122.000],
    ["M9", 366.000, 126.000],
    ["M9", 366.000, 130.000],
    ["M9", 366.000, 134.000],
    ["M9", 366.000, 138.000],
    ["M9", 366.000, 162.000],
    ["M9", 366.000, 166.000],
    ["M9", 366.000, 170.000],
    ["M9", 366.000, 174.000],
    ["M9", 366.000, 178.000],
    ["M9", 366.000, 202.000],
    ["M9", 366.000, 206.000],
    ["M9", 366.000, 210.000],
    ["M9", 366.000, 214.000],
    ["M9", 366.000, 218.000],
    ["M9", 374.000, 2.000],
    ["M9", 374.000, 6.000],
    ["M9", 374.000, 10.000],
    ["M9", 374.000, 14.000],
    ["M9", 374.000, 18.000],
    ["M9", 374.000, 42.000],
    ["M9", 374.000, 46.000],
    ["M9", 374.000, 50.000],
    ["M9", 374.000, 54.000],
    ["M9", 374.000, 58.000],
    ["M9", 374.000, 82.000],
    ["M9", 374.000, 86.000],
    ["M9", 374.000, 90.000],
    ["M9", 374.000, 94.000],
    ["M9", 374.000, 98.000],
    ["M9", 374.000, 122.000],
    ["M9", 374.000, 126.000],
    ["M9", 374.000, 130.000],
    ["M9", 374.000, 134.000],
    ["M9", 374.000, 138.000],
    ["M9", 374.000, 162.000],
    ["M9", 374.000, 166.000],
    ["M9", 374.000, 170.000],
    ["M9", 374.000, 174.000],
    ["M9", 374.000, 178.000],
    ["M9", 374.000, 202.000],
    ["M9", 374.000, 206.000],
    ["M9", 374.000, 210.000],
    ["M9", 374.000, 214.000],
    ["M9", 374.000, 218.000],
    ["M9", 406.000, 2.000],
    ["M9", 406.000, 6.000],
    ["M9", 406.000, 10.000],
    ["M9", 406.000, 14.000],
    ["M9", 406.000, 18.000],
    ["M9", 406.000, 42.000],
    ["M9", 406.000, 46.000],
    ["M9", 406.000, 50.000],
    ["M9", 406.000, 54.000],
    ["M9", 406.000, 58.000],
    ["M9", 406.000, 82.000],
    ["M9", 406.000, 86.000],
    ["M9", 406.000, 90.000],
    ["M9", 406.000, 94.000],
    ["M9", 406.000, 98.000],
    ["M9", 406.000, 122.000],
    ["M9", 406.000, 126.000],
    ["M9", 406.000, 130.000],
    ["M9", 406.000, 134.000],
    ["M9", 406.000, 138.000],
    ["M9", 406.000, 162.000],
    ["M9", 406.000, 166.000],
    ["M9", 406.000, 170.000],
    ["M9", 406.000, 174.000],
    ["M9", 406.000, 178.000],
    ["M9", 406.000, 202.000],
    ["M9", 406.000, 206.000],
    ["M9", 406.000, 210.000],
    ["M9", 406.000, 214.000],
    ["M9", 406.000, 218.000],
    ["M9", 414.000, 2.000],
    ["M9", 414.000, 6.000],
    ["M9", 414.000, 10.000],
    ["M9", 414.000, 14.000],
    ["M9", 414.000, 18.000],
    ["M9", 414.000, 42.000],
    ["M9", 414.000, 46.000],
    ["M9", 414.000, 50.000],
    ["M9", 414.000, 54.000],
    ["M9", 414.000, 58.000],
    ["M9", 414.000, 82.000],
    ["M9", 414.000, 86.000],
    ["M9", 414.000, 90.000],
    ["M9", 414.000, 94.000],
    ["M9", 414.000, 98.000],
    ["M9", 414.000, 122.000],
    ["M9", 414.000, 126.000],
    ["M9", 414.000, 130.000],
    ["M9", 414.000, 134.000],
    ["M9", 414.000, 138.000],
    ["M9", 414.000, 162.000],
    ["M9", 414.000, 166.000],
    ["M9", 414.000, 170.000],
    ["M9", 414.000, 174.000],
    ["M9", 414.000, 178.000],
    ["M9", 414.000, 202.000],
    ["M9", 414.000, 206.000],
    ["M9", 414.000, 210.000],
    ["M9", 414.000, 214.000],
    ["M9", 414.000, 218.000],
    ["M9", 446.000, 2.000],
    ["M9", 446.000, 6.000],
    ["M9", 446.000, 10.000],
    ["M9", 446.000, 14.000],
    ["M9", 446.000, 18.000],
    ["M9", 446.000, 42.000],
    ["M9", 446.000, 46.000],
    ["M9", 446.000, 50.000],
    ["M9", 446.000, 54.000],
    ["M9", 446.000, 58.000],
    ["M9", 446.000, 82.000],
    ["M9", 446.000, 86.000],
    ["M9", 446.000, 90.000],
    ["M9", 446.000, 94.000],
    ["M9", 446.000, 98.000],
    ["M9", 446.000, 122.000],
    ["M9", 446.000, 126.000],
    ["M9", 446.000, 130.000],
    ["M9", 446.000, 134.000],
    ["M9", 446.000, 138.000],
    ["M9", 446.000, 162.000],
    ["M9", 446.000, 166.000],
    ["M9", 446.000, 170.000],
    ["M9", 446.000, 174.000],
    ["M9", 446.000, 178.000],
    ["M9", 446.000, 202.000],
    ["M9", 446.000, 206.000],
    ["M9", 446.000, 210.000],
    ["M9", 446.000, 214.000],
    ["M9", 446.000, 218.000],
    ["M9", 454.000, 2.000],
    ["M9", 454.000, 6.000],
    ["M9", 454.000, 10.000],
    ["M9", 454.000, 14.000],
    ["M9", 454.000, 18.000],
    ["M9", 454.000, 42.000],
    ["M9", 454.000, 46.000],
    ["M9", 454.000, 50.000],
    ["M9", 454.000, 54.000],
    ["M9", 454.000, 58.000],
    ["M9", 454.000, 82.000],
    ["M9", 454.000, 86.000],
    ["M9", 454.000, 90.000],
    ["M9", 454.000, 94.000],
    ["M9", 454.000, 98.000],
    ["M9", 454.000, 122.000],
    ["M9", 454.000, 126.000],
    ["M9", 454.000, 130.000],
    ["M9", 454.000, 134.000],
    ["M9", 454.000, 138.000],
    ["M9", 454.000, 162.000],
    ["M9", 454.000, 166.000],
    ["M9", 454.000, 170.000],
    ["M9", 454.000, 174.000],
    ["M9", 454.000, 178.000],
    ["M9", 454.000, 202.000],
    ["M9", 454.000, 206.000],
    ["M9", 454.000, 210.000],
    ["M9", 454.000, 214.000],
    ["M9", 454.000, 218.000],
]
