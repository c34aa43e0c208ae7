# Written by flow/spmv_engine/pdn.tcl: the feed points under each bump, for sign-off
[power]
sources.VDD = [
    ["M9", 20.280, 7.130],
    ["M9", 20.280, 11.130],
    ["M9", 20.280, 15.130],
    ["M9", 20.280, 19.130],
    ["M9", 20.280, 23.130],
    ["M9", 15.080, 7.130],
    ["M9", 15.080, 11.130],
    ["M9", 15.080, 15.130],
    ["M9", 15.080, 19.130],
    ["M9", 15.080, 23.130],
    ["M9", 9.880, 7.130],
    ["M9", 9.880, 11.130],
    ["M9", 9.880, 15.130],
    ["M9", 9.880, 19.130],
    ["M9", 9.880, 23.130],
    ["M9", 119.080, 7.130],
    ["M9", 119.080, 11.130],
    ["M9", 119.080, 15.130],
    ["M9", 119.080, 19.130],
    ["M9", 119.080, 23.130],
    ["M9", 113.880, 7.130],
    ["M9", 113.880, 11.130],
    ["M9", 113.880, 15.130],
    ["M9", 113.880, 19.130],
    ["M9", 113.880, 23.130],
    ["M9", 108.680, 7.130],
    ["M9", 108.680, 11.130],
    ["M9", 108.680, 15.130],
    ["M9", 108.680, 19.130],
    ["M9", 108.680, 23.130],
    ["M9", 223.080, 7.130],
    ["M9", 223.080, 11.130],
    ["M9", 223.080, 15.130],
    ["M9", 223.080, 19.130],
    ["M9", 223.080, 23.130],
    ["M9", 217.880, 7.130],
    ["M9", 217.880, 11.130],
    ["M9", 217.880, 15.130],
    ["M9", 217.880, 19.130],
    ["M9", 217.880, 23.130],
    ["M9", 212.680, 7.130],
    ["M9", 212.680, 11.130],
    ["M9", 212.680, 15.130],
    ["M9", 212.680, 19.130],
    ["M9", 212.680, 23.130],
    ["M9", 207.480, 7.130],
    ["M9", 207.480, 11.130],
    ["M9", 207.480, 15.130],
    ["M9", 207.480, 19.130],
    ["M9", 207.480, 23.130],
    ["M9", 321.880, 7.130],
    ["M9", 321.880, 11.130],
    ["M9", 321.880, 15.130],
    ["M9", 321.880, 19.130],
    ["M9", 321.880, 23.130],
    ["M9", 316.680, 7.130],
    ["M9", 316.680, 11.130],
    ["M9", 316.680, 15.130],
    ["M9", 316.680, 19.130],
    ["M9", 316.680, 23.130],
    ["M9", 311.480, 7.130],
    ["M9", 311.480, 11.130],
    ["M9", 311.480, 15.130],
    ["M9", 311.480, 19.130],
    ["M9", 311.480, 23.130],
    ["M9", 306.280, 7.130],
    ["M9", 306.280, 11.130],
    ["M9", 306.280, 15.130],
    ["M9", 306.280, 19.130],
    ["M9", 306.280, 23.130],
    ["M9", 72.280, 57.130],
    ["M9", 72.280, 61.130],
    ["M9", 72.280, 65.130],
    ["M9", 72.280, 69.130],
    ["M9", 72.280, 73.130],
    ["M9", 67.080, 57.130],
    ["M9", 67.080, 61.130],
    ["M9", 67.080, 65.130],
    ["M9", 67.080, 69.130],
    ["M9", 67.080, 73.130],
    ["M9", 61.880, 57.130],
    ["M9", 61.880, 61.130],
    ["M9", 61.880, 65.130],
    ["M9", 61.880, 69.130],
    ["M9", 61.880, 73.130],
    ["M9", 56.680, 57.130],
    ["M9", 56.680, 61.130],
    ["M9", 56.680, 65.130],
    ["M9", 56.680, 69.130],
    ["M9", 56.680, 73.130],
    ["M9", 171.080, 57.130],
    ["M9", 171.080, 61.130],
    ["M9", 171.080, 65.130],
    ["M9", 171.080, 69.130],
    ["M9", 171.080, 73.130],
    ["M9", 165.880, 57.130],
    ["M9", 165.880, 61.130],
    ["M9", 165.880, 65.130],
    ["M9", 165.880, 69.130],
    ["M9", 165.880, 73.130],
    ["M9", 160.680, 57.130],
    ["M9", 160.680, 61.130],
    ["M9", 160.680, 65.130],
    ["M9", 160.680, 69.130],
    ["M9", 160.680, 73.130],
    ["M9", 269.880, 57.130],
    ["M9", 269.880, 61.130],
    ["M9", 269.880, 65.130],
    ["M9", 269.880, 69.130],
    ["M9", 269.880, 73.130],
    ["M9", 264.680, 57.130],
    ["M9", 264.680, 61.130],
    ["M9", 264.680, 65.130],
    ["M9", 264.680, 69.130],
    ["M9", 264.680, 73.130],
    ["M9", 259.480, 57.130],
    ["M9", 259.480, 61.130],
    ["M9", 259.480, 65.130],
    ["M9", 259.480, 69.130],
    ["M9", 259.480, 73.130],
    ["M9", 20.280, 107.130],
    ["M9", 20.280, 111.130],
    ["M9", 20.280, 115.130],
    ["M9", 20.280, 119.130],
    ["M9", 20.280, 123.130],
    ["M9", 15.080, 107.130],
    ["M9", 15.080, 111.130],
    ["M9", 15.080, 115.130],
    ["M9", 15.080, 119.130],
    ["M9", 15.080, 123.130],
    ["M9", 9.880, 107.130],
    ["M9", 9.880, 111.130],
    ["M9", 9.880, 115.130],
    ["M9", 9.880, 119.130],
    ["M9", 9.880, 123.130],
    ["M9", 119.080, 107.130],
    ["M9", 119.080, 111.130],
    ["M9", 119.080, 115.130],
    ["M9", 119.080, 119.130],
    ["M9", 119.080, 123.130],
    ["M9", 113.880, 107.130],
    ["M9", 113.880, 111.130],
    ["M9", 113.880, 115.130],
    ["M9", 113.880, 119.130],
    ["M9", 113.880, 123.130],
    ["M9", 108.680, 107.130],
    ["M9", 108.680, 111.130],
    ["M9", 108.680, 115.130],
    ["M9", 108.680, 119.130],
    ["M9", 108.680, 123.130],
    ["M9", 223.080, 107.130],
    ["M9", 223.080, 111.130],
    ["M9", 223.080, 115.130],
    ["M9", 223.080, 119.130],
    ["M9", 223.080, 123.130],
    ["M9", 217.880, 107.130],
    ["M9", 217.880, 111.130],
    ["M9", 217.880, 115.130],
    ["M9", 217.880, 119.130],
    ["M9", 217.880, 123.130],
    ["M9", 212.680, 107.130],
    ["M9", 212.680, 111.130],
    ["M9", 212.680, 115.130],
    ["M9", 212.680, 119.130],
    ["M9", 212.680, 123.130],
    ["M9", 207.480, 107.130],
    ["M9", 207.480, 111.130],
    ["M9", 207.480, 115.130],
    ["M9", 207.480, 119.130],
    ["M9", 207.480, 123.130],
    ["M9", 321.880, 107.130],
    ["M9", 321.880, 111.130],
    ["M9", 321.880, 115.130],
    ["M9", 321.880, 119.130],
    ["M9", 321.880, 123.130],
    ["M9", 316.680, 107.130],
    ["M9", 316.680, 111.130],
    ["M9", 316.680, 115.130],
    ["M9", 316.680, 119.130],
    ["M9", 316.680, 123.130],
    ["M9", 311.480, 107.130],
    ["M9", 311.480, 111.130],
    ["M9", 311.480, 115.130],
    ["M9", 311.480, 119.130],
    ["M9", 311.480, 123.130],
    ["M9", 306.280, 107.130],
    ["M9", 306.280, 111.130],
    ["M9", 306.280, 115.130],
    ["M9", 306.280, 119.130],
    ["M9", 306.280, 123.130],
    ["M9", 72.280, 157.130],
    ["M9", 72.280, 161.130],
    ["M9", 72.280, 165.130],
    ["M9", 72.280, 169.130],
    ["M9", 72.280, 173.130],
    ["M9", 67.080, 157.130],
    ["M9", 67.080, 161.130],
    ["M9", 67.080, 165.130],
    ["M9", 67.080, 169.130],
    ["M9", 67.080, 173.130],
    ["M9", 61.880, 157.130],
    ["M9", 61.880, 161.130],
    ["M9", 61.880, 165.130],
    ["M9", 61.880, 169.130],
    ["M9", 61.880, 173.130],
    ["M9", 56.680, 157.130],
    ["M9", 56.680, 161.130],
    ["M9", 56.680, 165.130],
    ["M9", 56.680, 169.130],
    ["M9", 56.680, 173.130],
    ["M9", 20.280, 207.130],
    ["M9", 20.280, 211.130],
    ["M9", 20.280, 215.130],
    ["M9", 20.280, 219.130],
    ["M9", 20.280, 223.130],
    ["M9", 15.080, 207.130],
    ["M9", 15.080, 211.130],
    ["M9", 15.080, 215.130],
    ["M9", 15.080, 219.130],
    ["M9", 15.080, 223.130],
    ["M9", 9.880, 207.130],
    ["M9", 9.880, 211.130],
    ["M9", 9.880, 215.130],
    ["M9", 9.880, 219.130],
    ["M9", 9.880, 223.130],
    ["M9", 119.080, 207.130],
    ["M9", 119.080, 211.130],
    ["M9", 119.080, 215.130],
    ["M9", 119.080, 219.130],
    ["M9", 119.080, 223.130],
    ["M9", 113.880, 207.130],
    ["M9", 113.880, 211.130],
    ["M9", 113.880, 215.130],
    ["M9", 113.880, 219.130],
    ["M9", 113.880, 223.130],
    ["M9", 108.680, 207.130],
    ["M9", 108.680, 211.130],
    ["M9", 108.680, 215.130],
    ["M9", 108.680, 219.130],
    ["M9", 108.680, 223.130],
    ["M9", 72.280, 257.130],
    ["M9", 72.280, 261.130],
    ["M9", 72.280, 265.130],
    ["M9", 72.280, 269.130],
    ["M9", 72.280, 273.130],
    ["M9", 67.080, 257.130],
    ["M9", 67.080, 261.130],
    ["M9", 67.080, 265.130],
    ["M9", 67.080, 269.130],
    ["M9", 67.080, 273.130],
    ["M9", 61.880, 257.130],
    ["M9", 61.880, 261.130],
    ["M9", 61.880, 265.130],
    ["M9", 61.880, 269.130],
    ["M9", 61.880, 273.130],
    ["M9", 56.680, 257.130],
    ["M9", 56.680, 261.130],
    ["M9", 56.680, 265.130],
    ["M9", 56.680, 269.130],
    ["M9", 56.680, 273.130],
]
sources.VSS = [
    ["M9", 69.680, 7.130],
    ["M9", 69.680, 11.130],
    ["M9", 69.680, 15.130],
    ["M9", 69.680, 19.130],
    ["M9", 69.680, 23.130],
    ["M9", 64.480, 7.130],
    ["M9", 64.480, 11.130],
    ["M9", 64.480, 15.130],
    ["M9", 64.480, 19.130],
    ["M9", 64.480, 23.130],
    ["M9", 59.280, 7.130],
    ["M9", 59.280, 11.130],
    ["M9", 59.280, 15.130],
    ["M9", 59.280, 19.130],
    ["M9", 59.280, 23.130],
    ["M9", 173.680, 7.130],
    ["M9", 173.680, 11.130],
    ["M9", 173.680, 15.130],
    ["M9", 173.680, 19.130],
    ["M9", 173.680, 23.130],
    ["M9", 168.480, 7.130],
    ["M9", 168.480, 11.130],
    ["M9", 168.480, 15.130],
    ["M9", 168.480, 19.130],
    ["M9", 168.480, 23.130],
    ["M9", 163.280, 7.130],
    ["M9", 163.280, 11.130],
    ["M9", 163.280, 15.130],
    ["M9", 163.280, 19.130],
    ["M9", 163.280, 23.130],
    ["M9", 158.080, 7.130],
    ["M9", 158.080, 11.130],
    ["M9", 158.080, 15.130],
    ["M9", 158.080, 19.130],
    ["M9", 158.080, 23.130],
    ["M9", 272.480, 7.130],
    ["M9", 272.480, 11.130],
    ["M9", 272.480, 15.130],
    ["M9", 272.480, 19.130],
    ["M9", 272.480, 23.130],
    ["M9", 267.280, 7.130],
    ["M9", 267.280, 11.130],
    ["M9", 267.280, 15.130],
    ["M9", 267.280, 19.130],
    ["M9", 267.280, 23.130],
    ["M9", 262.080, 7.130],
    ["M9", 262.080, 11.130],
    ["M9", 262.080, 15.130],
    ["M9", 262.080, 19.130],
    ["M9", 262.080, 23.130],
    ["M9", 256.880, 7.130],
    ["M9", 256.880, 11.130],
    ["M9", 256.880, 15.130],
    ["M9", 256.880, 19.130],
    ["M9", 256.880, 23.130],
    ["M9", 22.880, 57.130],
    ["M9", 22.880, 61.130],
    ["M9", 22.880, 65.130],
    ["M9", 22.880, 69.130],
    ["M9", 22.880, 73.130],
    ["M9", 17.680, 57.130],
    ["M9", 17.680, 61.130],
    ["M9", 17.680, 65.130],
    ["M9", 17.680, 69.130],
    ["M9", 17.680, 73.130],
    ["M9", 12.480, 57.130],
    ["M9", 12.480, 61.130],
    ["M9", 12.480, 65.130],
    ["M9", 12.480, 69.130],
    ["M9", 12.480, 73.130],
    ["M9", 7.280, 57.130],
    ["M9", 7.280, 61.130],
    ["M9", 7.280, 65.130],
    ["M9", 7.280, 69.130],
    ["M9", 7.280, 73.130],
    ["M9", 121.680, 57.130],
    ["M9", 121.680, 61.130],
    ["M9", 121.680, 65.130],
    ["M9", 121.680, 69.130],
    ["M9", 121.680, 73.130],
    ["M9", 116.480, 57.130],
    ["M9", 116.480, 61.130],
    ["M9", 116.480, 65.130],
    ["M9", 116.480, 69.130],
    ["M9", 116.480, 73.130],
    ["M9", 111.280, 57.130],
    ["M9", 111.280, 61.130],
    ["M9", 111.280, 65.130],
    ["M9", 111.280, 69.130],
    ["M9", 111.280, 73.130],
    ["M9", 220.480, 57.130],
    ["M9", 220.480, 61.130],
    ["M9", 220.480, 65.130],
    ["M9", 220.480, 69.130],
    ["M9", 220.480, 73.130],
    ["M9", 215.280, 57.130],
    ["M9", 215.280, 61.130],
    ["M9", 215.280, 65.130],
    ["M9", 215.280, 69.130],
    ["M9", 215.280, 73.130],
    ["M9", 210.080, 57.130],
    ["M9", 210.080, 61.130],
    ["M9", 210.080, 65.130],
    ["M9", 210.080, 69.130],
    ["M9", 210.080, 73.130],
    ["M9", 319.280, 57.130],
    ["M9", 319.280, 61.130],
    ["M9", 319.280, 65.130],
    ["M9", 319.280, 69.130],
    ["M9", 319.280, 73.130],
    ["M9", 314.080, 57.130],
    ["M9", 314.080, 61.130],
    ["M9", 314.080, 65.130],
    ["M9", 314.080, 69.130],
    ["M9", 314.080, 73.130],
    ["M9", 308.880, 57.130],
    ["M9", 308.880, 61.130],
    ["M9", 308.880, 65.130],
    ["M9", 308.880, 69.130],
    ["M9", 308.880, 73.130],
    ["M9", 69.680, 107.130],
    ["M9", 69.680, 111.130],
    ["M9", 69.680, 115.130],
    ["M9", 69.680, 119.130],
    ["M9", 69.680, 123.130],
    ["M9", 64.480, 107.130],
    ["M9", 64.480, 111.130],
    ["M9", 64.480, 115.130],
    ["M9", 64.480, 119.130],
    ["M9", 64.480, 123.130],
    ["M9", 59.280, 107.130],
    ["M9", 59.280, 111.130],
    ["M9", 59.280, 115.130],
    ["M9", 59.280, 119.130],
    ["M9", 59.280, 123.130],
    ["M9", 173.680, 107.130],
    ["M9", 173.680, 111.130],
    ["M9", 173.680, 115.130],
    ["M9", 173.680, 119.130],
    ["M9", 173.680, 123.130],
    ["M9", 168.480, 107.130],
    ["M9", 168.480, 111.130],
    ["M9", 168.480, 115.130],
    ["M9", 168.480, 119.130],
    ["M9", 168.480, 123.130],
    ["M9", 163.280, 107.130],
    ["M9", 163.280, 111.130],
    ["M9", 163.280, 115.130],
    ["M9", 163.280, 119.130],
    ["M9", 163.280, 123.130],
    ["M9", 158.080, 107.130],
    ["M9", 158.080, 111.130],
    ["M9", 158.080, 115.130],
    ["M9", 158.080, 119.130],
    ["M9", 158.080, 123.130],
    ["M9", 272.480, 107.130],
    ["M9", 272.480, 111.130],
    ["M9", 272.480, 115.130],
    ["M9", 272.480, 119.130],
    ["M9", 272.480, 123.130],
    ["M9", 267.280, 107.130],
    ["M9", 267.280, 111.130],
    ["M9", 267.280, 115.130],
    ["M9", 267.280, 119.130],
    ["M9", 267.280, 123.130],
    ["M9", 262.080, 107.130],
    ["M9", 262.080, 111.130],
    ["M9", 262.080, 115.130],
    ["M9", 262.080, 119.130],
    ["M9", 262.080, 123.130],
    ["M9", 256.880, 107.130],
    ["M9", 256.880, 111.130],
    ["M9", 256.880, 115.130],
    ["M9", 256.880, 119.130],
    ["M9", 256.880, 123.130],
    ["M9", 22.880, 157.130],
    ["M9", 22.880, 161.130],
    ["M9", 22.880, 165.130],
    ["M9", 22.880, 169.130],
    ["M9", 22.880, 173.130],
    ["M9", 17.680, 157.130],
    ["M9", 17.680, 161.130],
    ["M9", 17.680, 165.130],
    ["M9", 17.680, 169.130],
    ["M9", 17.680, 173.130],
    ["M9", 12.480, 157.130],
    ["M9", 12.480, 161.130],
    ["M9", 12.480, 165.130],
    ["M9", 12.480, 169.130],
    ["M9", 12.480, 173.130],
    ["M9", 7.280, 157.130],
    ["M9", 7.280, 161.130],
    ["M9", 7.280, 165.130],
    ["M9", 7.280, 169.130],
    ["M9", 7.280, 173.130],
    ["M9", 121.680, 157.130],
    ["M9", 121.680, 161.130],
    ["M9", 121.680, 165.130],
    ["M9", 121.680, 169.130],
    ["M9", 121.680, 173.130],
    ["M9", 116.480, 157.130],
    ["M9", 116.480, 161.130],
    ["M9", 116.480, 165.130],
    ["M9", 116.480, 169.130],
    ["M9", 116.480, 173.130],
    ["M9", 111.280, 157.130],
    ["M9", 111.280, 161.130],
    ["M9", 111.280, 165.130],
    ["M9", 111.280, 169.130],
    ["M9", 111.280, 173.130],
    ["M9", 69.680, 207.130],
    ["M9", 69.680, 211.130],
    ["M9", 69.680, 215.130],
    ["M9", 69.680, 219.130],
    ["M9", 69.680, 223.130],
    ["M9", 64.480, 207.130],
    ["M9", 64.480, 211.130],
    ["M9", 64.480, 215.130],
    ["M9", 64.480, 219.130],
    ["M9", 64.480, 223.130],
    ["M9", 59.280, 207.130],
    ["M9", 59.280, 211.130],
    ["M9", 59.280, 215.130],
    ["M9", 59.280, 219.130],
    ["M9", 59.280, 223.130],
    ["M9", 22.880, 257.130],
    ["M9", 22.880, 261.130],
    ["M9", 22.880, 265.130],
    ["M9", 22.880, 269.130],
    ["M9", 22.880, 273.130],
    ["M9", 17.680, 257.130],
    ["M9", 17.680, 261.130],
    ["M9", 17.680, 265.130],
    ["M9", 17.680, 269.130],
    ["M9", 17.680, 273.130],
    ["M9", 12.480, 257.130],
    ["M9", 12.480, 261.130],
    ["M9", 12.480, 265.130],
    ["M9", 12.480, 269.130],
    ["M9", 12.480, 273.130],
    ["M9", 7.280, 257.130],
    ["M9", 7.280, 261.130],
    ["M9", 7.280, 265.130],
    ["M9", 7.280, 269.130],
    ["M9", 7.280, 273.130],
    ["M9", 121.680, 257.130],
    ["M9", 121.680, 261.130],
    ["M9", 121.680, 265.130],
    ["M9", 121.680, 269.130],
    ["M9", 121.680, 273.130],
    ["M9", 116.480, 257.130],
    ["M9", 116.480, 261.130],
    ["M9", 116.480, 265.130],
    ["M9", 116.480, 269.130],
    ["M9", 116.480, 273.130],
    ["M9", 111.280, 257.130],
    ["M9", 111.280, 261.130],
    ["M9", 111.280, 265.130],
    ["M9", 111.280, 269.130],
    ["M9", 111.280, 273.130],
]
