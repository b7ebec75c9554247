# written by scripts/bump_sources.tcl from the engine's layout
[power]
sources.VDD = [
    ["M9", 30.000, 2.000],
    ["M9", 30.000, 6.000],
    ["M9", 30.000, 10.000],
    ["M9", 30.000, 14.000],
    ["M9", 30.000, 18.000],
    ["M9", 30.000, 42.000],
    ["M9", 30.000, 46.000],
    ["M9", 30.000, 50.000],
    ["M9", 30.000, 54.000],
    ["M9", 30.000, 58.000],
    ["M9", 30.000, 82.000],
    ["M9", 30.000, 86.000],
    ["M9", 30.000, 90.000],
    ["M9", 30.000, 94.000],
    ["M9", 30.000, 98.000],
    ["M9", 30.000, 122.000],
    ["M9", 30.000, 126.000],
    ["M9", 30.000, 130.000],
    ["M9", 30.000, 134.000],
    ["M9", 30.000, 138.000],
    ["M9", 30.000, 162.000],
    ["M9", 30.000, 166.000],
    ["M9", 30.000, 170.000],
    ["M9", 30.000, 174.000],
    ["M9", 30.000, 178.000],
    ["M9", 70.000, 2.000],
    ["M9", 70.000, 6.000],
    ["M9", 70.000, 10.000],
    ["M9", 70.000, 14.000],
    ["M9", 70.000, 18.000],
    ["M9", 70.000, 42.000],
    ["M9", 70.000, 46.000],
    ["M9", 70.000, 50.000],
    ["M9", 70.000, 54.000],
    ["M9", 70.000, 58.000],
    ["M9", 70.000, 82.000],
    ["M9", 70.000, 86.000],
    ["M9", 70.000, 90.000],
    ["M9", 70.000, 94.000],
    ["M9", 70.000, 98.000],
    ["M9", 70.000, 122.000],
    ["M9", 70.000, 126.000],
    ["M9", 70.000, 130.000],
    ["M9", 70.000, 134.000],
    ["M9", 70.000, 138.000],
    ["M9", 70.000, 162.000],
    ["M9", 70.000, 166.000],
    ["M9", 70.000, 170.000],
    ["M9", 70.000, 174.000],
    ["M9", 70.000, 178.000],
    ["M9", 110.000, 2.000],
    ["M9", 110.000, 6.000],
    ["M9", 110.000, 10.000],
    ["M9", 110.000, 14.000],
    ["M9", 110.000, 18.000],
    ["M9", 110.000, 42.000],
    ["M9", 110.000, 46.000],
    ["M9", 110.000, 50.000],
    ["M9", 110.000, 54.000],
    ["M9", 110.000, 58.000],
    ["M9", 110.000, 82.000],
    ["M9", 110.000, 86.000],
    ["M9", 110.000, 90.000],
    ["M9", 110.000, 94.000],
    ["M9", 110.000, 98.000],
    ["M9", 110.000, 122.000],
    ["M9", 110.000, 126.000],
    ["M9", 110.000, 130.000],
    ["M9", 110.000, 134.000],
    ["M9", 110.000, 138.000],
    ["M9", 110.000, 162.000],
    ["M9", 110.000, 166.000],
    ["M9", 110.000, 170.000],
    ["M9", 110.000, 174.000],
    ["M9", 110.000, 178.000],
    ["M9", 150.000, 2.000],
    ["M9", 150.000, 6.000],
    ["M9", 150.000, 10.000],
    ["M9", 150.000, 14.000],
    ["M9", 150.000, 18.000],
    ["M9", 150.000, 42.000],
    ["M9", 150.000, 46.000],
    ["M9", 150.000, 50.000],
    ["M9", 150.000, 54.000],
    ["M9", 150.000, 58.000],
    ["M9", 150.000, 82.000],
    ["M9", 150.000, 86.000],
    ["M9", 150.000, 90.000],
    ["M9", 150.000, 94.000],
    ["M9", 150.000, 98.000],
    ["M9", 150.000, 122.000],
    ["M9", 150.000, 126.000],
    ["M9", 150.000, 130.000],
    ["M9", 150.000, 134.000],
    ["M9", 150.000, 138.000],
    ["M9", 150.000, 162.000],
    ["M9", 150.000, 166.000],
    ["M9", 150.000, 170.000],
    ["M9", 150.000, 174.000],
    ["M9", 150.000, 178.000],
    ["M9", 190.000, 2.000],
    ["M9", 190.000, 6.000],
    ["M9", 190.000, 10.000],
    ["M9", 190.000, 14.000],
    ["M9", 190.000, 18.000],
    ["M9", 190.000, 42.000],
    ["M9", 190.000, 46.000],
    ["M9", 190.000, 50.000],
    ["M9", 190.000, 54.000],
    ["M9", 190.000, 58.000],
    ["M9", 190.000, 82.000],
    ["M9", 190.000, 86.000],
    ["M9", 190.000, 90.000],
    ["M9", 190.000, 94.000],
    ["M9", 190.000, 98.000],
    ["M9", 190.000, 122.000],
    ["M9", 190.000, 126.000],
    ["M9", 190.000, 130.000],
    ["M9", 190.000, 134.000],
    ["M9", 190.000, 138.000],
    ["M9", 190.000, 162.000],
    ["M9", 190.000, 166.000],
    ["M9", 190.000, 170.000],
    ["M9", 190.000, 174.000],
    ["M9", 190.000, 178.000],
    ["M9", 230.000, 2.000],
    ["M9", 230.000, 6.000],
    ["M9", 230.000, 10.000],
    ["M9", 230.000, 14.000],
    ["M9", 230.000, 18.000],
    ["M9", 230.000, 42.000],
    ["M9", 230.000, 46.000],
    ["M9", 230.000, 50.000],
    ["M9", 230.000, 54.000],
    ["M9", 230.000, 58.000],
    ["M9", 230.000, 82.000],
    ["M9", 230.000, 86.000],
    ["M9", 230.000, 90.000],
    ["M9", 230.000, 94.000],
    ["M9", 230.000, 98.000],
    ["M9", 230.000, 122.000],
    ["M9", 230.000, 126.000],
    ["M9", 230.000, 130.000],
    ["M9", 230.000, 134.000],
    ["M9", 230.000, 138.000],
    ["M9", 230.000, 162.000],
    ["M9", 230.000, 166.000],
    ["M9", 230.000, 170.000],
    ["M9", 230.000, 174.000],
    ["M9", 230.000, 178.000],
    ["M9", 270.000, 2.000],
    ["M9", 270.000, 6.000],
    ["M9", 270.000, 10.000],
    ["M9", 270.000, 14.000],
    ["M9", 270.000, 18.000],
    ["M9", 270.000, 42.000],
    ["M9", 270.000, 46.000],
    ["M9", 270.000, 50.000],
    ["M9", 270.000, 54.000],
    ["M9", 270.000, 58.000],
    ["M9", 270.000, 82.000],
    ["M9", 270.000, 86.000],
    ["M9", 270.000, 90.000],
    ["M9", 270.000, 94.000],
    ["M9", 270.000, 98.000],
    ["M9", 270.000, 122.000],
    ["M9", 270.000, 126.000],
    ["M9", 270.000, 130.000],
    ["M9", 270.000, 134.000],
    ["M9", 270.000, 138.000],
    ["M9", 270.000, 162.000],
    ["M9", 270.000, 166.000],
    ["M9", 270.000, 170.000],
    ["M9", 270.000, 174.000],
    ["M9", 270.000, 178.000],
    ["M9", 310.000, 2.000],
    ["M9", 310.000, 6.000],
    ["M9", 310.000, 10.000],
    ["M9", 310.000, 14.000],
    ["M9", 310.000, 18.000],
    ["M9", 310.000, 42.000],
    ["M9", 310.000, 46.000],
    ["M9", 310.000, 50.000],
    ["M9", 310.000, 54.000],
    ["M9", 310.000, 58.000],
    ["M9", 310.000, 82.000],
    ["M9", 310.000, 86.000],
    ["M9", 310.000, 90.000],
    ["M9", 310.000, 94.000],
    ["M9", 310.000, 98.000],
    ["M9", 310.000, 122.000],
    ["M9", 310.000, 126.000],
    ["M9", 310.000, 130.000],
    ["M9", 310.000, 134.000],
    ["M9", 310.000, 138.000],
    ["M9", 310.000, 162.000],
    ["M9", 310.000, 166.000],
    ["M9", 310.000, 170.000],
    ["M9", 310.000, 174.000],
    ["M9", 310.000, 178.000],
    ["M9", 350.000, 2.000],
    ["M9", 350.000, 6.000],
    ["M9", 350.000, 10.000],
    ["M9", 350.000, 14.000],
    ["M9", 350.000, 18.000],
    ["M9", 350.000, 42.000],
    ["M9", 350.000, 46.000],
    ["M9", 350.000, 50.000],
    ["M9", 350.000, 54.000],
    ["M9", 350.000, 58.000],
    ["M9", 350.000, 82.000],
    ["M9", 350.000, 86.000],
    ["M9", 350.000, 90.000],
    ["M9", 350.000, 94.000],
    ["M9", 350.000, 98.000],
    ["M9", 350.000, 122.000],
    ["M9", 350.000, 126.000],
    ["M9", 350.000, 130.000],
    ["M9", 350.000, 134.000],
    ["M9", 350.000, 138.000],
    ["M9", 350.000, 162.000],
    ["M9", 350.000, 166.000],
    ["M9", 350.000, 170.000],
    ["M9", 350.000, 174.000],
    ["M9", 350.000, 178.000],
    ["M9", 390.000, 2.000],
    ["M9", 390.000, 6.000],
    ["M9", 390.000, 10.000],
    ["M9", 390.000, 14.000],
    ["M9", 390.000, 18.000],
    ["M9", 390.000, 42.000],
    ["M9", 390.000, 46.000],
    ["M9", 390.000, 50.000],
    ["M9", 390.000, 54.000],
    ["M9", 390.000, 58.000],
    ["M9", 390.000, 82.000],
    ["M9", 390.000, 86.000],
    ["M9", 390.000, 90.000],
    ["M9", 390.000, 94.000],
    ["M9", 390.000, 98.000],
    ["M9", 390.000, 122.000],
    ["M9", 390.000, 126.000],
    ["M9", 390.000, 130.000],
    ["M9", 390.000, 134.000],
    ["M9", 390.000, 138.000],
    ["M9", 390.000, 162.000],
    ["M9", 390.000, 166.000],
    ["M9", 390.000, 170.000],
    ["M9", 390.000, 174.000],
    ["M9", 390.000, 178.000],
]
sources.VSS = [
    ["M9", 10.000, 22.000],
    ["M9", 10.000, 26.000],
    ["M9", 10.000, 30.000],
    ["M9", 10.000, 34.000],
    ["M9", 10.000, 38.000],
    ["M9", 10.000, 62.000],
    ["M9", 10.000, 66.000],
    ["M9", 10.000, 70.000],
    ["M9", 10.000, 74.000],
    ["M9", 10.000, 78.000],
    ["M9", 10.000, 102.000],
    ["M9", 10.000, 106.000],
    ["M9", 10.000, 110.000],
    ["M9", 10.000, 114.000],
    ["M9", 10.000, 118.000],
    ["M9", 10.000, 142.000],
    ["M9", 10.000, 146.000],
    ["M9", 10.000, 150.000],
    ["M9", 10.000, 154.000],
    ["M9", 10.000, 158.000],
    ["M9", 10.000, 182.000],
    ["M9", 10.000, 186.000],
    ["M9", 10.000, 190.000],
    ["M9", 10.000, 194.000],
    ["M9", 10.000, 198.000],
    ["M9", 50.000, 22.000],
    ["M9", 50.000, 26.000],
    ["M9", 50.000, 30.000],
    ["M9", 50.000, 34.000],
    ["M9", 50.000, 38.000],
    ["M9", 50.000, 62.000],
    ["M9", 50.000, 66.000],
    ["M9", 50.000, 70.000],
    ["M9", 50.000, 74.000],
    ["M9", 50.000, 78.000],
    ["M9", 50.000, 102.000],
    ["M9", 50.000, 106.000],
    ["M9", 50.000, 110.000],
    ["M9", 50.000, 114.000],
    ["M9", 50.000, 118.000],
    ["M9", 50.000, 142.000],
    ["M9", 50.000, 146.000],
    ["M9", 50.000, 150.000],
    ["M9", 50.000, 154.000],
    ["M9", 50.000, 158.000],
    ["M9", 50.000, 182.000],
    ["M9", 50.000, 186.000],
    ["M9", 50.000, 190.000],
    ["M9", 50.000, 194.000],
    ["M9", 50.000, 198.000],
    ["M9", 90.000, 22.000],
    ["M9", 90.000, 26.000],
    ["M9", 90.000, 30.000],
    ["M9", 90.000, 34.000],
    ["M9", 90.000, 38.000],
    ["M9", 90.000, 62.000],
    ["M9", 90.000, 66.000],
    ["M9", 90.000, 70.000],
    ["M9", 90.000, 74.000],
    ["M9", 90.000, 78.000],
    ["M9", 90.000, 102.000],
    ["M9", 90.000, 106.000],
    ["M9", 90.000, 110.000],
    ["M9", 90.000, 114.000],
    ["M9", 90.000, 118.000],
    ["M9", 90.000, 142.000],
    ["M9", 90.000, 146.000],
    ["M9", 90.000, 150.000],
    ["M9", 90.000, 154.000],
    ["M9", 90.000, 158.000],
    ["M9", 90.000, 182.000],
    ["M9", 90.000, 186.000],
    ["M9", 90.000, 190.000],
    ["M9", 90.000, 194.000],
    ["M9", 90.000, 198.000],
    ["M9", 130.000, 22.000],
    ["M9", 130.000, 26.000],
    ["M9", 130.000, 30.000],
    ["M9", 130.000, 34.000],
    ["M9", 130.000, 38.000],
    ["M9", 130.000, 62.000],
    ["M9", 130.000, 66.000],
    ["M9", 130.000, 70.000],
    ["M9", 130.000, 74.000],
    ["M9", 130.000, 78.000],
    ["M9", 130.000, 102.000],
    ["M9", 130.000, 106.000],
    ["M9", 130.000, 110.000],
    ["M9", 130.000, 114.000],
    ["M9", 130.000, 118.000],
    ["M9", 130.000, 142.000],
    ["M9", 130.000, 146.000],
    ["M9", 130.000, 150.000],
    ["M9", 130.000, 154.000],
    ["M9", 130.000, 158.000],
    ["M9", 130.000, 182.000],
    ["M9", 130.000, 186.000],
    ["M9", 130.000, 190.000],
    ["M9", 130.000, 194.000],
    ["M9", 130.000, 198.000],
    ["M9", 170.000, 22.000],
    ["M9", 170.000, 26.000],
    ["M9", 170.000, 30.000],
    ["M9", 170.000, 34.000],
    ["M9", 170.000, 38.000],
    ["M9", 170.000, 62.000],
    ["M9", 170.000, 66.000],
    ["M9", 170.000, 70.000],
    ["M9", 170.000, 74.000],
    ["M9", 170.000, 78.000],
    ["M9", 170.000, 102.000],
    ["M9", 170.000, 106.000],
    ["M9", 170.000, 110.000],
    ["M9", 170.000, 114.000],
    ["M9", 170.000, 118.000],
    ["M9", 170.000, 142.000],
    ["M9", 170.000, 146.000],
    ["M9", 170.000, 150.000],
    ["M9", 170.000, 154.000],
    ["M9", 170.000, 158.000],
    ["M9", 170.000, 182.000],
    ["M9", 170.000, 186.000],
    ["M9", 170.000, 190.000],
    ["M9", 170.000, 194.000],
    ["M9", 170.000, 198.000],
    ["M9", 210.000, 22.000],
    ["M9", 210.000, 26.000],
    ["M9", 210.000, 30.000],
    ["M9", 210.000, 34.000],
    ["M9", 210.000, 38.000],
    ["M9", 210.000, 62.000],
    ["M9", 210.000, 66.000],
    ["M9", 210.000, 70.000],
    ["M9", 210.000, 74.000],
    ["M9", 210.000, 78.000],
    ["M9", 210.000, 102.000],
    ["M9", 210.000, 106.000],
    ["M9", 210.000, 110.000],
    ["M9", 210.000, 114.000],
    ["M9", 210.000, 118.000],
    ["M9", 210.000, 142.000],
    ["M9", 210.000, 146.000],
    ["M9", 210.000, 150.000],
    ["M9", 210.000, 154.000],
    ["M9", 210.000, 158.000],
    ["M9", 210.000, 182.000],
    ["M9", 210.000, 186.000],
    ["M9", 210.000, 190.000],
    ["M9", 210.000, 194.000],
    ["M9", 210.000, 198.000],
    ["M9", 250.000, 22.000],
    ["M9", 250.000, 26.000],
    ["M9", 250.000, 30.000],
    ["M9", 250.000, 34.000],
    ["M9", 250.000, 38.000],
    ["M9", 250.000, 62.000],
    ["M9", 250.000, 66.000],
    ["M9", 250.000, 70.000],
    ["M9", 250.000, 74.000],
    ["M9", 250.000, 78.000],
    ["M9", 250.000, 102.000],
    ["M9", 250.000, 106.000],
    ["M9", 250.000, 110.000],
    ["M9", 250.000, 114.000],
    ["M9", 250.000, 118.000],
    ["M9", 250.000, 142.000],
    ["M9", 250.000, 146.000],
    ["M9", 250.000, 150.000],
    ["M9", 250.000, 154.000],
    ["M9", 250.000, 158.000],
    ["M9", 250.000, 182.000],
    ["M9", 250.000, 186.000],
    ["M9", 250.000, 190.000],
    ["M9", 250.000, 194.000],
    ["M9", 250.000, 198.000],
    ["M9", 290.000, 22.000],
    ["M9", 290.000, 26.000],
    ["M9", 290.000, 30.000],
    ["M9", 290.000, 34.000],
    ["M9", 290.000, 38.000],
    ["M9", 290.000, 62.000],
    ["M9", 290.000, 66.000],
    ["M9", 290.000, 70.000],
    ["M9", 290.000, 74.000],
    ["M9", 290.000, 78.000],
    ["M9", 290.000, 102.000],
    ["M9", 290.000, 106.000],
    ["M9", 290.000, 110.000],
    ["M9", 290.000, 114.000],
    ["M9", 290.000, 118.000],
    ["M9", 290.000, 142.000],
    ["M9", 290.000, 146.000],
    ["M9", 290.000, 150.000],
    ["M9", 290.000, 154.000],
    ["M9", 290.000, 158.000],
    ["M9", 290.000, 182.000],
    ["M9", 290.000, 186.000],
    ["M9", 290.000, 190.000],
    ["M9", 290.000, 194.000],
    ["M9", 290.000, 198.000],
    ["M9", 330.000, 22.000],
    ["M9", 330.000, 26.000],
    ["M9", 330.000, 30.000],
    ["M9", 330.000, 34.000],
    ["M9", 330.000, 38.000],
    ["M9", 330.000, 62.000],
    ["M9", 330.000, 66.000],
    ["M9", 330.000, 70.000],
    ["M9", 330.000, 74.000],
    ["M9", 330.000, 78.000],
    ["M9", 330.000, 102.000],
    ["M9", 330.000, 106.000],
    ["M9", 330.000, 110.000],
    ["M9", 330.000, 114.000],
    ["M9", 330.000, 118.000],
    ["M9", 330.000, 142.000],
    ["M9", 330.000, 146.000],
    ["M9", 330.000, 150.000],
    ["M9", 330.000, 154.000],
    ["M9", 330.000, 158.000],
    ["M9", 330.000, 182.000],
    ["M9", 330.000, 186.000],
    ["M9", 330.000, 190.000],
    ["M9", 330.000, 194.000],
    ["M9", 330.000, 198.000],
    ["M9", 370.000, 22.000],
    ["M9", 370.000, 26.000],
    ["M9", 370.000, 30.000],
    ["M9", 370.000, 34.000],
    ["M9", 370.000, 38.000],
    ["M9", 370.000, 62.000],
    ["M9", 370.000, 66.000],
    ["M9", 370.000, 70.000],
    ["M9", 370.000, 74.000],
    ["M9", 370.000, 78.000],
    ["M9", 370.000, 102.000],
    ["M9", 370.000, 106.000],
    ["M9", 370.000, 110.000],
    ["M9", 370.000, 114.000],
    ["M9", 370.000, 118.000],
    ["M9", 370.000, 142.000],
    ["M9", 370.000, 146.000],
    ["M9", 370.000, 150.000],
    ["M9", 370.000, 154.000],
    ["M9", 370.000, 158.000],
    ["M9", 370.000, 182.000],
    ["M9", 370.000, 186.000],
    ["M9", 370.000, 190.000],
    ["M9", 370.000, 194.000],
    ["M9", 370.000, 198.000],
]
