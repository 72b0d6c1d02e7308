include = "signoff/ldec_top.limits.toml"
design = "designs/ldec_top.json"
patience = 4

[files]
synth = "build/ldec_top/synth/ldec_top.v"
def = "build/ldec_top/final/ldec_top.def"
gds = "build/ldec_top/final/ldec_top.gds"

# The drop is judged from the chip's bumps, one a rail every 48 um along
# each of the rail's own M9 straps, fed at five points over a 16 um pad.
# The final layout step writes these points from the grid, and they follow
# the straps rather than the pitch, since pdngen lays the ground strap
# first. Fed over every top strap, the grid would show almost no drop.
[power]
sources.VDD = [
    ["M9", 32.000, 16.000], ["M9", 32.000, 20.000], ["M9", 32.000, 24.000], ["M9", 32.000, 28.000], ["M9", 32.000, 32.000],
    ["M9", 32.000, 64.000], ["M9", 32.000, 68.000], ["M9", 32.000, 72.000], ["M9", 32.000, 76.000], ["M9", 32.000, 80.000],
    ["M9", 32.000, 112.000], ["M9", 32.000, 116.000], ["M9", 32.000, 120.000], ["M9", 32.000, 124.000], ["M9", 32.000, 128.000],
    ["M9", 32.000, 160.000], ["M9", 32.000, 164.000], ["M9", 32.000, 168.000], ["M9", 32.000, 172.000], ["M9", 32.000, 176.000],
    ["M9", 32.000, 208.000], ["M9", 32.000, 212.000], ["M9", 32.000, 216.000], ["M9", 32.000, 220.000], ["M9", 32.000, 224.000],
    ["M9", 32.000, 256.000], ["M9", 32.000, 260.000], ["M9", 32.000, 264.000], ["M9", 32.000, 268.000], ["M9", 32.000, 272.000],
    ["M9", 32.000, 304.000], ["M9", 32.000, 308.000], ["M9", 32.000, 312.000], ["M9", 32.000, 316.000], ["M9", 32.000, 320.000],
    ["M9", 32.000, 352.000], ["M9", 32.000, 356.000], ["M9", 32.000, 360.000], ["M9", 32.000, 364.000], ["M9", 32.000, 368.000],
    ["M9", 32.000, 400.000], ["M9", 32.000, 404.000], ["M9", 32.000, 408.000], ["M9", 32.000, 412.000], ["M9", 32.000, 416.000],
    ["M9", 80.000, 16.000], ["M9", 80.000, 20.000], ["M9", 80.000, 24.000], ["M9", 80.000, 28.000], ["M9", 80.000, 32.000],
    ["M9", 80.000, 64.000], ["M9", 80.000, 68.000], ["M9", 80.000, 72.000], ["M9", 80.000, 76.000], ["M9", 80.000, 80.000],
    ["M9", 80.000, 112.000], ["M9", 80.000, 116.000], ["M9", 80.000, 120.000], ["M9", 80.000, 124.000], ["M9", 80.000, 128.000],
    ["M9", 80.000, 160.000], ["M9", 80.000, 164.000], ["M9", 80.000, 168.000], ["M9", 80.000, 172.000], ["M9", 80.000, 176.000],
    ["M9", 80.000, 208.000], ["M9", 80.000, 212.000], ["M9", 80.000, 216.000], ["M9", 80.000, 220.000], ["M9", 80.000, 224.000],
    ["M9", 80.000, 256.000], ["M9", 80.000, 260.000], ["M9", 80.000, 264.000], ["M9", 80.000, 268.000], ["M9", 80.000, 272.000],
    ["M9", 80.000, 304.000], ["M9", 80.000, 308.000], ["M9", 80.000, 312.000], ["M9", 80.000, 316.000], ["M9", 80.000, 320.000],
    ["M9", 80.000, 352.000], ["M9", 80.000, 356.000], ["M9", 80.000, 360.000], ["M9", 80.000, 364.000], ["M9", 80.000, 368.000],
    ["M9", 80.000, 400.000], ["M9", 80.000, 404.000], ["M9", 80.000, 408.000], ["M9", 80.000, 412.000], ["M9", 80.000, 416.000],
    ["M9", 128.000, 16.000], ["M9", 128.000, 20.000], ["M9", 128.000, 24.000], ["M9", 128.000, 28.000], ["M9", 128.000, 32.000],
    ["M9", 128.000, 64.000], ["M9", 128.000, 68.000], ["M9", 128.000, 72.000], ["M9", 128.000, 76.000], ["M9", 128.000, 80.000],
    ["M9", 128.000, 112.000], ["M9", 128.000, 116.000], ["M9", 128.000, 120.000], ["M9", 128.000, 124.000], ["M9", 128.000, 128.000],
    ["M9", 128.000, 160.000], ["M9", 128.000, 164.000], ["M9", 128.000, 168.000], ["M9", 128.000, 172.000], ["M9", 128.000, 176.000],
    ["M9", 128.000, 208.000], ["M9", 128.000, 212.000], ["M9", 128.000, 216.000], ["M9", 128.000, 220.000], ["M9", 128.000, 224.000],
    ["M9", 128.000, 256.000], ["M9", 128.000, 260.000], ["M9", 128.000, 264.000], ["M9", 128.000, 268.000], ["M9", 128.000, 272.000],
    ["M9", 128.000, 304.000], ["M9", 128.000, 308.000], ["M9", 128.000, 312.000], ["M9", 128.000, 316.000], ["M9", 128.000, 320.000],
    ["M9", 128.000, 352.000], ["M9", 128.000, 356.000], ["M9", 128.000, 360.000], ["M9", 128.000, 364.000], ["M9", 128.000, 368.000],
    ["M9", 128.000, 400.000], ["M9", 128.000, 404.000], ["M9", 128.000, 408.000], ["M9", 128.000, 412.000], ["M9", 128.000, 416.000],
    ["M9", 176.000, 16.000], ["M9", 176.000, 20.000], ["M9", 176.000, 24.000], ["M9", 176.000, 28.000], ["M9", 176.000, 32.000],
    ["M9", 176.000, 64.000], ["M9", 176.000, 68.000], ["M9", 176.000, 72.000], ["M9", 176.000, 76.000], ["M9", 176.000, 80.000],
    ["M9", 176.000, 112.000], ["M9", 176.000, 116.000], ["M9", 176.000, 120.000], ["M9", 176.000, 124.000], ["M9", 176.000, 128.000],
    ["M9", 176.000, 160.000], ["M9", 176.000, 164.000], ["M9", 176.000, 168.000], ["M9", 176.000, 172.000], ["M9", 176.000, 176.000],
    ["M9", 176.000, 208.000], ["M9", 176.000, 212.000], ["M9", 176.000, 216.000], ["M9", 176.000, 220.000], ["M9", 176.000, 224.000],
    ["M9", 176.000, 256.000], ["M9", 176.000, 260.000], ["M9", 176.000, 264.000], ["M9", 176.000, 268.000], ["M9", 176.000, 272.000],
    ["M9", 176.000, 304.000], ["M9", 176.000, 308.000], ["M9", 176.000, 312.000], ["M9", 176.000, 316.000], ["M9", 176.000, 320.000],
    ["M9", 176.000, 352.000], ["M9", 176.000, 356.000], ["M9", 176.000, 360.000], ["M9", 176.000, 364.000], ["M9", 176.000, 368.000],
    ["M9", 176.000, 400.000], ["M9", 176.000, 404.000], ["M9", 176.000, 408.000], ["M9", 176.000, 412.000], ["M9", 176.000, 416.000],
    ["M9", 224.000, 16.000], ["M9", 224.000, 20.000], ["M9", 224.000, 24.000], ["M9", 224.000, 28.000], ["M9", 224.000, 32.000],
    ["M9", 224.000, 64.000], ["M9", 224.000, 68.000], ["M9", 224.000, 72.000], ["M9", 224.000, 76.000], ["M9", 224.000, 80.000],
    ["M9", 224.000, 112.000], ["M9", 224.000, 116.000], ["M9", 224.000, 120.000], ["M9", 224.000, 124.000], ["M9", 224.000, 128.000],
    ["M9", 224.000, 160.000], ["M9", 224.000, 164.000], ["M9", 224.000, 168.000], ["M9", 224.000, 172.000], ["M9", 224.000, 176.000],
    ["M9", 224.000, 208.000], ["M9", 224.000, 212.000], ["M9", 224.000, 216.000], ["M9", 224.000, 220.000], ["M9", 224.000, 224.000],
    ["M9", 224.000, 256.000], ["M9", 224.000, 260.000], ["M9", 224.000, 264.000], ["M9", 224.000, 268.000], ["M9", 224.000, 272.000],
    ["M9", 224.000, 304.000], ["M9", 224.000, 308.000], ["M9", 224.000, 312.000], ["M9", 224.000, 316.000], ["M9", 224.000, 320.000],
    ["M9", 224.000, 352.000], ["M9", 224.000, 356.000], ["M9", 224.000, 360.000], ["M9", 224.000, 364.000], ["M9", 224.000, 368.000],
    ["M9", 224.000, 400.000], ["M9", 224.000, 404.000], ["M9", 224.000, 408.000], ["M9", 224.000, 412.000], ["M9", 224.000, 416.000],
    ["M9", 272.000, 16.000], ["M9", 272.000, 20.000], ["M9", 272.000, 24.000], ["M9", 272.000, 28.000], ["M9", 272.000, 32.000],
    ["M9", 272.000, 64.000], ["M9", 272.000, 68.000], ["M9", 272.000, 72.000], ["M9", 272.000, 76.000], ["M9", 272.000, 80.000],
    ["M9", 272.000, 112.000], ["M9", 272.000, 116.000], ["M9", 272.000, 120.000], ["M9", 272.000, 124.000], ["M9", 272.000, 128.000],
    ["M9", 272.000, 160.000], ["M9", 272.000, 164.000], ["M9", 272.000, 168.000], ["M9", 272.000, 172.000], ["M9", 272.000, 176.000],
    ["M9", 272.000, 208.000], ["M9", 272.000, 212.000], ["M9", 272.000, 216.000], ["M9", 272.000, 220.000], ["M9", 272.000, 224.000],
    ["M9", 272.000, 256.000], ["M9", 272.000, 260.000], ["M9", 272.000, 264.000], ["M9", 272.000, 268.000], ["M9", 272.000, 272.000],
    ["M9", 272.000, 304.000], ["M9", 272.000, 308.000], ["M9", 272.000, 312.000], ["M9", 272.000, 316.000], ["M9", 272.000, 320.000],
    ["M9", 272.000, 352.000], ["M9", 272.000, 356.000], ["M9", 272.000, 360.000], ["M9", 272.000, 364.000], ["M9", 272.000, 368.000],
    ["M9", 272.000, 400.000], ["M9", 272.000, 404.000], ["M9", 272.000, 408.000], ["M9", 272.000, 412.000], ["M9", 272.000, 416.000],
    ["M9", 320.000, 16.000], ["M9", 320.000, 20.000], ["M9", 320.000, 24.000], ["M9", 320.000, 28.000], ["M9", 320.000, 32.000],
    ["M9", 320.000, 64.000], ["M9", 320.000, 68.000], ["M9", 320.000, 72.000], ["M9", 320.000, 76.000], ["M9", 320.000, 80.000],
    ["M9", 320.000, 112.000], ["M9", 320.000, 116.000], ["M9", 320.000, 120.000], ["M9", 320.000, 124.000], ["M9", 320.000, 128.000],
    ["M9", 320.000, 160.000], ["M9", 320.000, 164.000], ["M9", 320.000, 168.000], ["M9", 320.000, 172.000], ["M9", 320.000, 176.000],
    ["M9", 320.000, 208.000], ["M9", 320.000, 212.000], ["M9", 320.000, 216.000], ["M9", 320.000, 220.000], ["M9", 320.000, 224.000],
    ["M9", 320.000, 256.000], ["M9", 320.000, 260.000], ["M9", 320.000, 264.000], ["M9", 320.000, 268.000], ["M9", 320.000, 272.000],
    ["M9", 320.000, 304.000], ["M9", 320.000, 308.000], ["M9", 320.000, 312.000], ["M9", 320.000, 316.000], ["M9", 320.000, 320.000],
    ["M9", 320.000, 352.000], ["M9", 320.000, 356.000], ["M9", 320.000, 360.000], ["M9", 320.000, 364.000], ["M9", 320.000, 368.000],
    ["M9", 320.000, 400.000], ["M9", 320.000, 404.000], ["M9", 320.000, 408.000], ["M9", 320.000, 412.000], ["M9", 320.000, 416.000],
    ["M9", 368.000, 16.000], ["M9", 368.000, 20.000], ["M9", 368.000, 24.000], ["M9", 368.000, 28.000], ["M9", 368.000, 32.000],
    ["M9", 368.000, 64.000], ["M9", 368.000, 68.000], ["M9", 368.000, 72.000], ["M9", 368.000, 76.000], ["M9", 368.000, 80.000],
    ["M9", 368.000, 112.000], ["M9", 368.000, 116.000], ["M9", 368.000, 120.000], ["M9", 368.000, 124.000], ["M9", 368.000, 128.000],
    ["M9", 368.000, 160.000], ["M9", 368.000, 164.000], ["M9", 368.000, 168.000], ["M9", 368.000, 172.000], ["M9", 368.000, 176.000],
    ["M9", 368.000, 208.000], ["M9", 368.000, 212.000], ["M9", 368.000, 216.000], ["M9", 368.000, 220.000], ["M9", 368.000, 224.000],
    ["M9", 368.000, 256.000], ["M9", 368.000, 260.000], ["M9", 368.000, 264.000], ["M9", 368.000, 268.000], ["M9", 368.000, 272.000],
    ["M9", 368.000, 304.000], ["M9", 368.000, 308.000], ["M9", 368.000, 312.000], ["M9", 368.000, 316.000], ["M9", 368.000, 320.000],
    ["M9", 368.000, 352.000], ["M9", 368.000, 356.000], ["M9", 368.000, 360.000], ["M9", 368.000, 364.000], ["M9", 368.000, 368.000],
    ["M9", 368.000, 400.000], ["M9", 368.000, 404.000], ["M9", 368.000, 408.000], ["M9", 368.000, 412.000], ["M9", 368.000, 416.000],
    ["M9", 416.000, 16.000], ["M9", 416.000, 20.000], ["M9", 416.000, 24.000], ["M9", 416.000, 28.000], ["M9", 416.000, 32.000],
    ["M9", 416.000, 64.000], ["M9", 416.000, 68.000], ["M9", 416.000, 72.000], ["M9", 416.000, 76.000], ["M9", 416.000, 80.000],
    ["M9", 416.000, 112.000], ["M9", 416.000, 116.000], ["M9", 416.000, 120.000], ["M9", 416.000, 124.000], ["M9", 416.000, 128.000],
    ["M9", 416.000, 160.000], ["M9", 416.000, 164.000], ["M9", 416.000, 168.000], ["M9", 416.000, 172.000], ["M9", 416.000, 176.000],
    ["M9", 416.000, 208.000], ["M9", 416.000, 212.000], ["M9", 416.000, 216.000], ["M9", 416.000, 220.000], ["M9", 416.000, 224.000],
    ["M9", 416.000, 256.000], ["M9", 416.000, 260.000], ["M9", 416.000, 264.000], ["M9", 416.000, 268.000], ["M9", 416.000, 272.000],
    ["M9", 416.000, 304.000], ["M9", 416.000, 308.000], ["M9", 416.000, 312.000], ["M9", 416.000, 316.000], ["M9", 416.000, 320.000],
    ["M9", 416.000, 352.000], ["M9", 416.000, 356.000], ["M9", 416.000, 360.000], ["M9", 416.000, 364.000], ["M9", 416.000, 368.000],
    ["M9", 416.000, 400.000], ["M9", 416.000, 404.000], ["M9", 416.000, 408.000], ["M9", 416.000, 412.000], ["M9", 416.000, 416.000],
    ["M9", 464.000, 16.000], ["M9", 464.000, 20.000], ["M9", 464.000, 24.000], ["M9", 464.000, 28.000], ["M9", 464.000, 32.000],
    ["M9", 464.000, 64.000], ["M9", 464.000, 68.000], ["M9", 464.000, 72.000], ["M9", 464.000, 76.000], ["M9", 464.000, 80.000],
    ["M9", 464.000, 112.000], ["M9", 464.000, 116.000], ["M9", 464.000, 120.000], ["M9", 464.000, 124.000], ["M9", 464.000, 128.000],
    ["M9", 464.000, 160.000], ["M9", 464.000, 164.000], ["M9", 464.000, 168.000], ["M9", 464.000, 172.000], ["M9", 464.000, 176.000],
    ["M9", 464.000, 208.000], ["M9", 464.000, 212.000], ["M9", 464.000, 216.000], ["M9", 464.000, 220.000], ["M9", 464.000, 224.000],
    ["M9", 464.000, 256.000], ["M9", 464.000, 260.000], ["M9", 464.000, 264.000], ["M9", 464.000, 268.000], ["M9", 464.000, 272.000],
    ["M9", 464.000, 304.000], ["M9", 464.000, 308.000], ["M9", 464.000, 312.000], ["M9", 464.000, 316.000], ["M9", 464.000, 320.000],
    ["M9", 464.000, 352.000], ["M9", 464.000, 356.000], ["M9", 464.000, 360.000], ["M9", 464.000, 364.000], ["M9", 464.000, 368.000],
    ["M9", 464.000, 400.000], ["M9", 464.000, 404.000], ["M9", 464.000, 408.000], ["M9", 464.000, 412.000], ["M9", 464.000, 416.000],
    ["M9", 512.000, 16.000], ["M9", 512.000, 20.000], ["M9", 512.000, 24.000], ["M9", 512.000, 28.000], ["M9", 512.000, 32.000],
    ["M9", 512.000, 64.000], ["M9", 512.000, 68.000], ["M9", 512.000, 72.000], ["M9", 512.000, 76.000], ["M9", 512.000, 80.000],
    ["M9", 512.000, 112.000], ["M9", 512.000, 116.000], ["M9", 512.000, 120.000], ["M9", 512.000, 124.000], ["M9", 512.000, 128.000],
    ["M9", 512.000, 160.000], ["M9", 512.000, 164.000], ["M9", 512.000, 168.000], ["M9", 512.000, 172.000], ["M9", 512.000, 176.000],
    ["M9", 512.000, 208.000], ["M9", 512.000, 212.000], ["M9", 512.000, 216.000], ["M9", 512.000, 220.000], ["M9", 512.000, 224.000],
    ["M9", 512.000, 256.000], ["M9", 512.000, 260.000], ["M9", 512.000, 264.000], ["M9", 512.000, 268.000], ["M9", 512.000, 272.000],
    ["M9", 512.000, 304.000], ["M9", 512.000, 308.000], ["M9", 512.000, 312.000], ["M9", 512.000, 316.000], ["M9", 512.000, 320.000],
    ["M9", 512.000, 352.000], ["M9", 512.000, 356.000], ["M9", 512.000, 360.000], ["M9", 512.000, 364.000], ["M9", 512.000, 368.000],
    ["M9", 512.000, 400.000], ["M9", 512.000, 404.000], ["M9", 512.000, 408.000], ["M9", 512.000, 412.000], ["M9", 512.000, 416.000],
    ["M9", 560.000, 16.000], ["M9", 560.000, 20.000], ["M9", 560.000, 24.000], ["M9", 560.000, 28.000], ["M9", 560.000, 32.000],
    ["M9", 560.000, 64.000], ["M9", 560.000, 68.000], ["M9", 560.000, 72.000], ["M9", 560.000, 76.000], ["M9", 560.000, 80.000],
    ["M9", 560.000, 112.000], ["M9", 560.000, 116.000], ["M9", 560.000, 120.000], ["M9", 560.000, 124.000], ["M9", 560.000, 128.000],
    ["M9", 560.000, 160.000], ["M9", 560.000, 164.000], ["M9", 560.000, 168.000], ["M9", 560.000, 172.000], ["M9", 560.000, 176.000],
    ["M9", 560.000, 208.000], ["M9", 560.000, 212.000], ["M9", 560.000, 216.000], ["M9", 560.000, 220.000], ["M9", 560.000, 224.000],
    ["M9", 560.000, 256.000], ["M9", 560.000, 260.000], ["M9", 560.000, 264.000], ["M9", 560.000, 268.000], ["M9", 560.000, 272.000],
    ["M9", 560.000, 304.000], ["M9", 560.000, 308.000], ["M9", 560.000, 312.000], ["M9", 560.000, 316.000], ["M9", 560.000, 320.000],
    ["M9", 560.000, 352.000], ["M9", 560.000, 356.000], ["M9", 560.000, 360.000], ["M9", 560.000, 364.000], ["M9", 560.000, 368.000],
    ["M9", 560.000, 400.000], ["M9", 560.000, 404.000], ["M9", 560.000, 408.000], ["M9", 560.000, 412.000], ["M9", 560.000, 416.000],
    ["M9", 608.000, 16.000], ["M9", 608.000, 20.000], ["M9", 608.000, 24.000], ["M9", 608.000, 28.000], ["M9", 608.000, 32.000],
    ["M9", 608.000, 64.000], ["M9", 608.000, 68.000], ["M9", 608.000, 72.000], ["M9", 608.000, 76.000], ["M9", 608.000, 80.000],
    ["M9", 608.000, 112.000], ["M9", 608.000, 116.000], ["M9", 608.000, 120.000], ["M9", 608.000, 124.000], ["M9", 608.000, 128.000],
    ["M9", 608.000, 160.000], ["M9", 608.000, 164.000], ["M9", 608.000, 168.000], ["M9", 608.000, 172.000], ["M9", 608.000, 176.000],
    ["M9", 608.000, 208.000], ["M9", 608.000, 212.000], ["M9", 608.000, 216.000], ["M9", 608.000, 220.000], ["M9", 608.000, 224.000],
    ["M9", 608.000, 256.000], ["M9", 608.000, 260.000], ["M9", 608.000, 264.000], ["M9", 608.000, 268.000], ["M9", 608.000, 272.000],
    ["M9", 608.000, 304.000], ["M9", 608.000, 308.000], ["M9", 608.000, 312.000], ["M9", 608.000, 316.000], ["M9", 608.000, 320.000],
    ["M9", 608.000, 352.000], ["M9", 608.000, 356.000], ["M9", 608.000, 360.000], ["M9", 608.000, 364.000], ["M9", 608.000, 368.000],
    ["M9", 608.000, 400.000], ["M9", 608.000, 404.000], ["M9", 608.000, 408.000], ["M9", 608.000, 412.000], ["M9", 608.000, 416.000],
    ["M9", 656.000, 16.000], ["M9", 656.000, 20.000], ["M9", 656.000, 24.000], ["M9", 656.000, 28.000], ["M9", 656.000, 32.000],
    ["M9", 656.000, 64.000], ["M9", 656.000, 68.000], ["M9", 656.000, 72.000], ["M9", 656.000, 76.000], ["M9", 656.000, 80.000],
    ["M9", 656.000, 112.000], ["M9", 656.000, 116.000], ["M9", 656.000, 120.000], ["M9", 656.000, 124.000], ["M9", 656.000, 128.000],
    ["M9", 656.000, 160.000], ["M9", 656.000, 164.000], ["M9", 656.000, 168.000], ["M9", 656.000, 172.000], ["M9", 656.000, 176.000],
    ["M9", 656.000, 208.000], ["M9", 656.000, 212.000], ["M9", 656.000, 216.000], ["M9", 656.000, 220.000], ["M9", 656.000, 224.000],
    ["M9", 656.000, 256.000], ["M9", 656.000, 260.000], ["M9", 656.000, 264.000], ["M9", 656.000, 268.000], ["M9", 656.000, 272.000],
    ["M9", 656.000, 304.000], ["M9", 656.000, 308.000], ["M9", 656.000, 312.000], ["M9", 656.000, 316.000], ["M9", 656.000, 320.000],
    ["M9", 656.000, 352.000], ["M9", 656.000, 356.000], ["M9", 656.000, 360.000], ["M9", 656.000, 364.000], ["M9", 656.000, 368.000],
    ["M9", 656.000, 400.000], ["M9", 656.000, 404.000], ["M9", 656.000, 408.000], ["M9", 656.000, 412.000], ["M9", 656.000, 416.000],
    ["M9", 704.000, 16.000], ["M9", 704.000, 20.000], ["M9", 704.000, 24.000], ["M9", 704.000, 28.000], ["M9", 704.000, 32.000],
    ["M9", 704.000, 64.000], ["M9", 704.000, 68.000], ["M9", 704.000, 72.000], ["M9", 704.000, 76.000], ["M9", 704.000, 80.000],
    ["M9", 704.000, 112.000], ["M9", 704.000, 116.000], ["M9", 704.000, 120.000], ["M9", 704.000, 124.000], ["M9", 704.000, 128.000],
    ["M9", 704.000, 160.000], ["M9", 704.000, 164.000], ["M9", 704.000, 168.000], ["M9", 704.000, 172.000], ["M9", 704.000, 176.000],
    ["M9", 704.000, 208.000], ["M9", 704.000, 212.000], ["M9", 704.000, 216.000], ["M9", 704.000, 220.000], ["M9", 704.000, 224.000],
    ["M9", 704.000, 256.000], ["M9", 704.000, 260.000], ["M9", 704.000, 264.000], ["M9", 704.000, 268.000], ["M9", 704.000, 272.000],
    ["M9", 704.000, 304.000], ["M9", 704.000, 308.000], ["M9", 704.000, 312.000], ["M9", 704.000, 316.000], ["M9", 704.000, 320.000],
    ["M9", 704.000, 352.000], ["M9", 704.000, 356.000], ["M9", 704.000, 360.000], ["M9", 704.000, 364.000], ["M9", 704.000, 368.000],
    ["M9", 704.000, 400.000], ["M9", 704.000, 404.000], ["M9", 704.000, 408.000], ["M9", 704.000, 412.000], ["M9", 704.000, 416.000],
    ["M9", 752.000, 16.000], ["M9", 752.000, 20.000], ["M9", 752.000, 24.000], ["M9", 752.000, 28.000], ["M9", 752.000, 32.000],
    ["M9", 752.000, 64.000], ["M9", 752.000, 68.000], ["M9", 752.000, 72.000], ["M9", 752.000, 76.000], ["M9", 752.000, 80.000],
    ["M9", 752.000, 112.000], ["M9", 752.000, 116.000], ["M9", 752.000, 120.000], ["M9", 752.000, 124.000], ["M9", 752.000, 128.000],
    ["M9", 752.000, 160.000], ["M9", 752.000, 164.000], ["M9", 752.000, 168.000], ["M9", 752.000, 172.000], ["M9", 752.000, 176.000],
    ["M9", 752.000, 208.000], ["M9", 752.000, 212.000], ["M9", 752.000, 216.000], ["M9", 752.000, 220.000], ["M9", 752.000, 224.000],
    ["M9", 752.000, 256.000], ["M9", 752.000, 260.000], ["M9", 752.000, 264.000], ["M9", 752.000, 268.000], ["M9", 752.000, 272.000],
    ["M9", 752.000, 304.000], ["M9", 752.000, 308.000], ["M9", 752.000, 312.000], ["M9", 752.000, 316.000], ["M9", 752.000, 320.000],
    ["M9", 752.000, 352.000], ["M9", 752.000, 356.000], ["M9", 752.000, 360.000], ["M9", 752.000, 364.000], ["M9", 752.000, 368.000],
    ["M9", 752.000, 400.000], ["M9", 752.000, 404.000], ["M9", 752.000, 408.000], ["M9", 752.000, 412.000], ["M9", 752.000, 416.000],
]
sources.VSS = [
    ["M9", 8.000, 16.000], ["M9", 8.000, 20.000], ["M9", 8.000, 24.000], ["M9", 8.000, 28.000], ["M9", 8.000, 32.000],
    ["M9", 8.000, 64.000], ["M9", 8.000, 68.000], ["M9", 8.000, 72.000], ["M9", 8.000, 76.000], ["M9", 8.000, 80.000],
    ["M9", 8.000, 112.000], ["M9", 8.000, 116.000], ["M9", 8.000, 120.000], ["M9", 8.000, 124.000], ["M9", 8.000, 128.000],
    ["M9", 8.000, 160.000], ["M9", 8.000, 164.000], ["M9", 8.000, 168.000], ["M9", 8.000, 172.000], ["M9", 8.000, 176.000],
    ["M9", 8.000, 208.000], ["M9", 8.000, 212.000], ["M9", 8.000, 216.000], ["M9", 8.000, 220.000], ["M9", 8.000, 224.000],
    ["M9", 8.000, 256.000], ["M9", 8.000, 260.000], ["M9", 8.000, 264.000], ["M9", 8.000, 268.000], ["M9", 8.000, 272.000],
    ["M9", 8.000, 304.000], ["M9", 8.000, 308.000], ["M9", 8.000, 312.000], ["M9", 8.000, 316.000], ["M9", 8.000, 320.000],
    ["M9", 8.000, 352.000], ["M9", 8.000, 356.000], ["M9", 8.000, 360.000], ["M9", 8.000, 364.000], ["M9", 8.000, 368.000],
    ["M9", 8.000, 400.000], ["M9", 8.000, 404.000], ["M9", 8.000, 408.000], ["M9", 8.000, 412.000], ["M9", 8.000, 416.000],
    ["M9", 56.000, 16.000], ["M9", 56.000, 20.000], ["M9", 56.000, 24.000], ["M9", 56.000, 28.000], ["M9", 56.000, 32.000],
    ["M9", 56.000, 64.000], ["M9", 56.000, 68.000], ["M9", 56.000, 72.000], ["M9", 56.000, 76.000], ["M9", 56.000, 80.000],
    ["M9", 56.000, 112.000], ["M9", 56.000, 116.000], ["M9", 56.000, 120.000], ["M9", 56.000, 124.000], ["M9", 56.000, 128.000],
    ["M9", 56.000, 160.000], ["M9", 56.000, 164.000], ["M9", 56.000, 168.000], ["M9", 56.000, 172.000], ["M9", 56.000, 176.000],
    ["M9", 56.000, 208.000], ["M9", 56.000, 212.000], ["M9", 56.000, 216.000], ["M9", 56.000, 220.000], ["M9", 56.000, 224.000],
    ["M9", 56.000, 256.000], ["M9", 56.000, 260.000], ["M9", 56.000, 264.000], ["M9", 56.000, 268.000], ["M9", 56.000, 272.000],
    ["M9", 56.000, 304.000], ["M9", 56.000, 308.000], ["M9", 56.000, 312.000], ["M9", 56.000, 316.000], ["M9", 56.000, 320.000],
    ["M9", 56.000, 352.000], ["M9", 56.000, 356.000], ["M9", 56.000, 360.000], ["M9", 56.000, 364.000], ["M9", 56.000, 368.000],
    ["M9", 56.000, 400.000], ["M9", 56.000, 404.000], ["M9", 56.000, 408.000], ["M9", 56.000, 412.000], ["M9", 56.000, 416.000],
    ["M9", 104.000, 16.000], ["M9", 104.000, 20.000], ["M9", 104.000, 24.000], ["M9", 104.000, 28.000], ["M9", 104.000, 32.000],
    ["M9", 104.000, 64.000], ["M9", 104.000, 68.000], ["M9", 104.000, 72.000], ["M9", 104.000, 76.000], ["M9", 104.000, 80.000],
    ["M9", 104.000, 112.000], ["M9", 104.000, 116.000], ["M9", 104.000, 120.000], ["M9", 104.000, 124.000], ["M9", 104.000, 128.000],
    ["M9", 104.000, 160.000], ["M9", 104.000, 164.000], ["M9", 104.000, 168.000], ["M9", 104.000, 172.000], ["M9", 104.000, 176.000],
    ["M9", 104.000, 208.000], ["M9", 104.000, 212.000], ["M9", 104.000, 216.000], ["M9", 104.000, 220.000], ["M9", 104.000, 224.000],
    ["M9", 104.000, 256.000], ["M9", 104.000, 260.000], ["M9", 104.000, 264.000], ["M9", 104.000, 268.000], ["M9", 104.000, 272.000],
    ["M9", 104.000, 304.000], ["M9", 104.000, 308.000], ["M9", 104.000, 312.000], ["M9", 104.000, 316.000], ["M9", 104.000, 320.000],
    ["M9", 104.000, 352.000], ["M9", 104.000, 356.000], ["M9", 104.000, 360.000], ["M9", 104.000, 364.000], ["M9", 104.000, 368.000],
    ["M9", 104.000, 400.000], ["M9", 104.000, 404.000], ["M9", 104.000, 408.000], ["M9", 104.000, 412.000], ["M9", 104.000, 416.000],
    ["M9", 152.000, 16.000], ["M9", 152.000, 20.000], ["M9", 152.000, 24.000], ["M9", 152.000, 28.000], ["M9", 152.000, 32.000],
    ["M9", 152.000, 64.000], ["M9", 152.000, 68.000], ["M9", 152.000, 72.000], ["M9", 152.000, 76.000], ["M9", 152.000, 80.000],
    ["M9", 152.000, 112.000], ["M9", 152.000, 116.000], ["M9", 152.000, 120.000], ["M9", 152.000, 124.000], ["M9", 152.000, 128.000],
    ["M9", 152.000, 160.000], ["M9", 152.000, 164.000], ["M9", 152.000, 168.000], ["M9", 152.000, 172.000], ["M9", 152.000, 176.000],
    ["M9", 152.000, 208.000], ["M9", 152.000, 212.000], ["M9", 152.000, 216.000], ["M9", 152.000, 220.000], ["M9", 152.000, 224.000],
    ["M9", 152.000, 256.000], ["M9", 152.000, 260.000], ["M9", 152.000, 264.000], ["M9", 152.000, 268.000], ["M9", 152.000, 272.000],
    ["M9", 152.000, 304.000], ["M9", 152.000, 308.000], ["M9", 152.000, 312.000], ["M9", 152.000, 316.000], ["M9", 152.000, 320.000],
    ["M9", 152.000, 352.000], ["M9", 152.000, 356.000], ["M9", 152.000, 360.000], ["M9", 152.000, 364.000], ["M9", 152.000, 368.000],
    ["M9", 152.000, 400.000], ["M9", 152.000, 404.000], ["M9", 152.000, 408.000], ["M9", 152.000, 412.000], ["M9", 152.000, 416.000],
    ["M9", 200.000, 16.000], ["M9", 200.000, 20.000], ["M9", 200.000, 24.000], ["M9", 200.000, 28.000], ["M9", 200.000, 32.000],
    ["M9", 200.000, 64.000], ["M9", 200.000, 68.000], ["M9", 200.000, 72.000], ["M9", 200.000, 76.000], ["M9", 200.000, 80.000],
    ["M9", 200.000, 112.000], ["M9", 200.000, 116.000], ["M9", 200.000, 120.000], ["M9", 200.000, 124.000], ["M9", 200.000, 128.000],
    ["M9", 200.000, 160.000], ["M9", 200.000, 164.000], ["M9", 200.000, 168.000], ["M9", 200.000, 172.000], ["M9", 200.000, 176.000],
    ["M9", 200.000, 208.000], ["M9", 200.000, 212.000], ["M9", 200.000, 216.000], ["M9", 200.000, 220.000], ["M9", 200.000, 224.000],
    ["M9", 200.000, 256.000], ["M9", 200.000, 260.000], ["M9", 200.000, 264.000], ["M9", 200.000, 268.000], ["M9", 200.000, 272.000],
    ["M9", 200.000, 304.000], ["M9", 200.000, 308.000], ["M9", 200.000, 312.000], ["M9", 200.000, 316.000], ["M9", 200.000, 320.000],
    ["M9", 200.000, 352.000], ["M9", 200.000, 356.000], ["M9", 200.000, 360.000], ["M9", 200.000, 364.000], ["M9", 200.000, 368.000],
    ["M9", 200.000, 400.000], ["M9", 200.000, 404.000], ["M9", 200.000, 408.000], ["M9", 200.000, 412.000], ["M9", 200.000, 416.000],
    ["M9", 248.000, 16.000], ["M9", 248.000, 20.000], ["M9", 248.000, 24.000], ["M9", 248.000, 28.000], ["M9", 248.000, 32.000],
    ["M9", 248.000, 64.000], ["M9", 248.000, 68.000], ["M9", 248.000, 72.000], ["M9", 248.000, 76.000], ["M9", 248.000, 80.000],
    ["M9", 248.000, 112.000], ["M9", 248.000, 116.000], ["M9", 248.000, 120.000], ["M9", 248.000, 124.000], ["M9", 248.000, 128.000],
    ["M9", 248.000, 160.000], ["M9", 248.000, 164.000], ["M9", 248.000, 168.000], ["M9", 248.000, 172.000], ["M9", 248.000, 176.000],
    ["M9", 248.000, 208.000], ["M9", 248.000, 212.000], ["M9", 248.000, 216.000], ["M9", 248.000, 220.000], ["M9", 248.000, 224.000],
    ["M9", 248.000, 256.000], ["M9", 248.000, 260.000], ["M9", 248.000, 264.000], ["M9", 248.000, 268.000], ["M9", 248.000, 272.000],
    ["M9", 248.000, 304.000], ["M9", 248.000, 308.000], ["M9", 248.000, 312.000], ["M9", 248.000, 316.000], ["M9", 248.000, 320.000],
    ["M9", 248.000, 352.000], ["M9", 248.000, 356.000], ["M9", 248.000, 360.000], ["M9", 248.000, 364.000], ["M9", 248.000, 368.000],
    ["M9", 248.000, 400.000], ["M9", 248.000, 404.000], ["M9", 248.000, 408.000], ["M9", 248.000, 412.000], ["M9", 248.000, 416.000],
    ["M9", 296.000, 16.000], ["M9", 296.000, 20.000], ["M9", 296.000, 24.000], ["M9", 296.000, 28.000], ["M9", 296.000, 32.000],
    ["M9", 296.000, 64.000], ["M9", 296.000, 68.000], ["M9", 296.000, 72.000], ["M9", 296.000, 76.000], ["M9", 296.000, 80.000],
    ["M9", 296.000, 112.000], ["M9", 296.000, 116.000], ["M9", 296.000, 120.000], ["M9", 296.000, 124.000], ["M9", 296.000, 128.000],
    ["M9", 296.000, 160.000], ["M9", 296.000, 164.000], ["M9", 296.000, 168.000], ["M9", 296.000, 172.000], ["M9", 296.000, 176.000],
    ["M9", 296.000, 208.000], ["M9", 296.000, 212.000], ["M9", 296.000, 216.000], ["M9", 296.000, 220.000], ["M9", 296.000, 224.000],
    ["M9", 296.000, 256.000], ["M9", 296.000, 260.000], ["M9", 296.000, 264.000], ["M9", 296.000, 268.000], ["M9", 296.000, 272.000],
    ["M9", 296.000, 304.000], ["M9", 296.000, 308.000], ["M9", 296.000, 312.000], ["M9", 296.000, 316.000], ["M9", 296.000, 320.000],
    ["M9", 296.000, 352.000], ["M9", 296.000, 356.000], ["M9", 296.000, 360.000], ["M9", 296.000, 364.000], ["M9", 296.000, 368.000],
    ["M9", 296.000, 400.000], ["M9", 296.000, 404.000], ["M9", 296.000, 408.000], ["M9", 296.000, 412.000], ["M9", 296.000, 416.000],
    ["M9", 344.000, 16.000], ["M9", 344.000, 20.000], ["M9", 344.000, 24.000], ["M9", 344.000, 28.000], ["M9", 344.000, 32.000],
    ["M9", 344.000, 64.000], ["M9", 344.000, 68.000], ["M9", 344.000, 72.000], ["M9", 344.000, 76.000], ["M9", 344.000, 80.000],
    ["M9", 344.000, 112.000], ["M9", 344.000, 116.000], ["M9", 344.000, 120.000], ["M9", 344.000, 124.000], ["M9", 344.000, 128.000],
    ["M9", 344.000, 160.000], ["M9", 344.000, 164.000], ["M9", 344.000, 168.000], ["M9", 344.000, 172.000], ["M9", 344.000, 176.000],
    ["M9", 344.000, 208.000], ["M9", 344.000, 212.000], ["M9", 344.000, 216.000], ["M9", 344.000, 220.000], ["M9", 344.000, 224.000],
    ["M9", 344.000, 256.000], ["M9", 344.000, 260.000], ["M9", 344.000, 264.000], ["M9", 344.000, 268.000], ["M9", 344.000, 272.000],
    ["M9", 344.000, 304.000], ["M9", 344.000, 308.000], ["M9", 344.000, 312.000], ["M9", 344.000, 316.000], ["M9", 344.000, 320.000],
    ["M9", 344.000, 352.000], ["M9", 344.000, 356.000], ["M9", 344.000, 360.000], ["M9", 344.000, 364.000], ["M9", 344.000, 368.000],
    ["M9", 344.000, 400.000], ["M9", 344.000, 404.000], ["M9", 344.000, 408.000], ["M9", 344.000, 412.000], ["M9", 344.000, 416.000],
    ["M9", 392.000, 16.000], ["M9", 392.000, 20.000], ["M9", 392.000, 24.000], ["M9", 392.000, 28.000], ["M9", 392.000, 32.000],
    ["M9", 392.000, 64.000], ["M9", 392.000, 68.000], ["M9", 392.000, 72.000], ["M9", 392.000, 76.000], ["M9", 392.000, 80.000],
    ["M9", 392.000, 112.000], ["M9", 392.000, 116.000], ["M9", 392.000, 120.000], ["M9", 392.000, 124.000], ["M9", 392.000, 128.000],
    ["M9", 392.000, 160.000], ["M9", 392.000, 164.000], ["M9", 392.000, 168.000], ["M9", 392.000, 172.000], ["M9", 392.000, 176.000],
    ["M9", 392.000, 208.000], ["M9", 392.000, 212.000], ["M9", 392.000, 216.000], ["M9", 392.000, 220.000], ["M9", 392.000, 224.000],
    ["M9", 392.000, 256.000], ["M9", 392.000, 260.000], ["M9", 392.000, 264.000], ["M9", 392.000, 268.000], ["M9", 392.000, 272.000],
    ["M9", 392.000, 304.000], ["M9", 392.000, 308.000], ["M9", 392.000, 312.000], ["M9", 392.000, 316.000], ["M9", 392.000, 320.000],
    ["M9", 392.000, 352.000], ["M9", 392.000, 356.000], ["M9", 392.000, 360.000], ["M9", 392.000, 364.000], ["M9", 392.000, 368.000],
    ["M9", 392.000, 400.000], ["M9", 392.000, 404.000], ["M9", 392.000, 408.000], ["M9", 392.000, 412.000], ["M9", 392.000, 416.000],
    ["M9", 440.000, 16.000], ["M9", 440.000, 20.000], ["M9", 440.000, 24.000], ["M9", 440.000, 28.000], ["M9", 440.000, 32.000],
    ["M9", 440.000, 64.000], ["M9", 440.000, 68.000], ["M9", 440.000, 72.000], ["M9", 440.000, 76.000], ["M9", 440.000, 80.000],
    ["M9", 440.000, 112.000], ["M9", 440.000, 116.000], ["M9", 440.000, 120.000], ["M9", 440.000, 124.000], ["M9", 440.000, 128.000],
    ["M9", 440.000, 160.000], ["M9", 440.000, 164.000], ["M9", 440.000, 168.000], ["M9", 440.000, 172.000], ["M9", 440.000, 176.000],
    ["M9", 440.000, 208.000], ["M9", 440.000, 212.000], ["M9", 440.000, 216.000], ["M9", 440.000, 220.000], ["M9", 440.000, 224.000],
    ["M9", 440.000, 256.000], ["M9", 440.000, 260.000], ["M9", 440.000, 264.000], ["M9", 440.000, 268.000], ["M9", 440.000, 272.000],
    ["M9", 440.000, 304.000], ["M9", 440.000, 308.000], ["M9", 440.000, 312.000], ["M9", 440.000, 316.000], ["M9", 440.000, 320.000],
    ["M9", 440.000, 352.000], ["M9", 440.000, 356.000], ["M9", 440.000, 360.000], ["M9", 440.000, 364.000], ["M9", 440.000, 368.000],
    ["M9", 440.000, 400.000], ["M9", 440.000, 404.000], ["M9", 440.000, 408.000], ["M9", 440.000, 412.000], ["M9", 440.000, 416.000],
    ["M9", 488.000, 16.000], ["M9", 488.000, 20.000], ["M9", 488.000, 24.000], ["M9", 488.000, 28.000], ["M9", 488.000, 32.000],
    ["M9", 488.000, 64.000], ["M9", 488.000, 68.000], ["M9", 488.000, 72.000], ["M9", 488.000, 76.000], ["M9", 488.000, 80.000],
    ["M9", 488.000, 112.000], ["M9", 488.000, 116.000], ["M9", 488.000, 120.000], ["M9", 488.000, 124.000], ["M9", 488.000, 128.000],
    ["M9", 488.000, 160.000], ["M9", 488.000, 164.000], ["M9", 488.000, 168.000], ["M9", 488.000, 172.000], ["M9", 488.000, 176.000],
    ["M9", 488.000, 208.000], ["M9", 488.000, 212.000], ["M9", 488.000, 216.000], ["M9", 488.000, 220.000], ["M9", 488.000, 224.000],
    ["M9", 488.000, 256.000], ["M9", 488.000, 260.000], ["M9", 488.000, 264.000], ["M9", 488.000, 268.000], ["M9", 488.000, 272.000],
    ["M9", 488.000, 304.000], ["M9", 488.000, 308.000], ["M9", 488.000, 312.000], ["M9", 488.000, 316.000], ["M9", 488.000, 320.000],
    ["M9", 488.000, 352.000], ["M9", 488.000, 356.000], ["M9", 488.000, 360.000], ["M9", 488.000, 364.000], ["M9", 488.000, 368.000],
    ["M9", 488.000, 400.000], ["M9", 488.000, 404.000], ["M9", 488.000, 408.000], ["M9", 488.000, 412.000], ["M9", 488.000, 416.000],
    ["M9", 536.000, 16.000], ["M9", 536.000, 20.000], ["M9", 536.000, 24.000], ["M9", 536.000, 28.000], ["M9", 536.000, 32.000],
    ["M9", 536.000, 64.000], ["M9", 536.000, 68.000], ["M9", 536.000, 72.000], ["M9", 536.000, 76.000], ["M9", 536.000, 80.000],
    ["M9", 536.000, 112.000], ["M9", 536.000, 116.000], ["M9", 536.000, 120.000], ["M9", 536.000, 124.000], ["M9", 536.000, 128.000],
    ["M9", 536.000, 160.000], ["M9", 536.000, 164.000], ["M9", 536.000, 168.000], ["M9", 536.000, 172.000], ["M9", 536.000, 176.000],
    ["M9", 536.000, 208.000], ["M9", 536.000, 212.000], ["M9", 536.000, 216.000], ["M9", 536.000, 220.000], ["M9", 536.000, 224.000],
    ["M9", 536.000, 256.000], ["M9", 536.000, 260.000], ["M9", 536.000, 264.000], ["M9", 536.000, 268.000], ["M9", 536.000, 272.000],
    ["M9", 536.000, 304.000], ["M9", 536.000, 308.000], ["M9", 536.000, 312.000], ["M9", 536.000, 316.000], ["M9", 536.000, 320.000],
    ["M9", 536.000, 352.000], ["M9", 536.000, 356.000], ["M9", 536.000, 360.000], ["M9", 536.000, 364.000], ["M9", 536.000, 368.000],
    ["M9", 536.000, 400.000], ["M9", 536.000, 404.000], ["M9", 536.000, 408.000], ["M9", 536.000, 412.000], ["M9", 536.000, 416.000],
    ["M9", 584.000, 16.000], ["M9", 584.000, 20.000], ["M9", 584.000, 24.000], ["M9", 584.000, 28.000], ["M9", 584.000, 32.000],
    ["M9", 584.000, 64.000], ["M9", 584.000, 68.000], ["M9", 584.000, 72.000], ["M9", 584.000, 76.000], ["M9", 584.000, 80.000],
    ["M9", 584.000, 112.000], ["M9", 584.000, 116.000], ["M9", 584.000, 120.000], ["M9", 584.000, 124.000], ["M9", 584.000, 128.000],
    ["M9", 584.000, 160.000], ["M9", 584.000, 164.000], ["M9", 584.000, 168.000], ["M9", 584.000, 172.000], ["M9", 584.000, 176.000],
    ["M9", 584.000, 208.000], ["M9", 584.000, 212.000], ["M9", 584.000, 216.000], ["M9", 584.000, 220.000], ["M9", 584.000, 224.000],
    ["M9", 584.000, 256.000], ["M9", 584.000, 260.000], ["M9", 584.000, 264.000], ["M9", 584.000, 268.000], ["M9", 584.000, 272.000],
    ["M9", 584.000, 304.000], ["M9", 584.000, 308.000], ["M9", 584.000, 312.000], ["M9", 584.000, 316.000], ["M9", 584.000, 320.000],
    ["M9", 584.000, 352.000], ["M9", 584.000, 356.000], ["M9", 584.000, 360.000], ["M9", 584.000, 364.000], ["M9", 584.000, 368.000],
    ["M9", 584.000, 400.000], ["M9", 584.000, 404.000], ["M9", 584.000, 408.000], ["M9", 584.000, 412.000], ["M9", 584.000, 416.000],
    ["M9", 632.000, 16.000], ["M9", 632.000, 20.000], ["M9", 632.000, 24.000], ["M9", 632.000, 28.000], ["M9", 632.000, 32.000],
    ["M9", 632.000, 64.000], ["M9", 632.000, 68.000], ["M9", 632.000, 72.000], ["M9", 632.000, 76.000], ["M9", 632.000, 80.000],
    ["M9", 632.000, 112.000], ["M9", 632.000, 116.000], ["M9", 632.000, 120.000], ["M9", 632.000, 124.000], ["M9", 632.000, 128.000],
    ["M9", 632.000, 160.000], ["M9", 632.000, 164.000], ["M9", 632.000, 168.000], ["M9", 632.000, 172.000], ["M9", 632.000, 176.000],
    ["M9", 632.000, 208.000], ["M9", 632.000, 212.000], ["M9", 632.000, 216.000], ["M9", 632.000, 220.000], ["M9", 632.000, 224.000],
    ["M9", 632.000, 256.000], ["M9", 632.000, 260.000], ["M9", 632.000, 264.000], ["M9", 632.000, 268.000], ["M9", 632.000, 272.000],
    ["M9", 632.000, 304.000], ["M9", 632.000, 308.000], ["M9", 632.000, 312.000], ["M9", 632.000, 316.000], ["M9", 632.000, 320.000],
    ["M9", 632.000, 352.000], ["M9", 632.000, 356.000], ["M9", 632.000, 360.000], ["M9", 632.000, 364.000], ["M9", 632.000, 368.000],
    ["M9", 632.000, 400.000], ["M9", 632.000, 404.000], ["M9", 632.000, 408.000], ["M9", 632.000, 412.000], ["M9", 632.000, 416.000],
    ["M9", 680.000, 16.000], ["M9", 680.000, 20.000], ["M9", 680.000, 24.000], ["M9", 680.000, 28.000], ["M9", 680.000, 32.000],
    ["M9", 680.000, 64.000], ["M9", 680.000, 68.000], ["M9", 680.000, 72.000], ["M9", 680.000, 76.000], ["M9", 680.000, 80.000],
    ["M9", 680.000, 112.000], ["M9", 680.000, 116.000], ["M9", 680.000, 120.000], ["M9", 680.000, 124.000], ["M9", 680.000, 128.000],
    ["M9", 680.000, 160.000], ["M9", 680.000, 164.000], ["M9", 680.000, 168.000], ["M9", 680.000, 172.000], ["M9", 680.000, 176.000],
    ["M9", 680.000, 208.000], ["M9", 680.000, 212.000], ["M9", 680.000, 216.000], ["M9", 680.000, 220.000], ["M9", 680.000, 224.000],
    ["M9", 680.000, 256.000], ["M9", 680.000, 260.000], ["M9", 680.000, 264.000], ["M9", 680.000, 268.000], ["M9", 680.000, 272.000],
    ["M9", 680.000, 304.000], ["M9", 680.000, 308.000], ["M9", 680.000, 312.000], ["M9", 680.000, 316.000], ["M9", 680.000, 320.000],
    ["M9", 680.000, 352.000], ["M9", 680.000, 356.000], ["M9", 680.000, 360.000], ["M9", 680.000, 364.000], ["M9", 680.000, 368.000],
    ["M9", 680.000, 400.000], ["M9", 680.000, 404.000], ["M9", 680.000, 408.000], ["M9", 680.000, 412.000], ["M9", 680.000, 416.000],
    ["M9", 728.000, 16.000], ["M9", 728.000, 20.000], ["M9", 728.000, 24.000], ["M9", 728.000, 28.000], ["M9", 728.000, 32.000],
    ["M9", 728.000, 64.000], ["M9", 728.000, 68.000], ["M9", 728.000, 72.000], ["M9", 728.000, 76.000], ["M9", 728.000, 80.000],
    ["M9", 728.000, 112.000], ["M9", 728.000, 116.000], ["M9", 728.000, 120.000], ["M9", 728.000, 124.000], ["M9", 728.000, 128.000],
    ["M9", 728.000, 160.000], ["M9", 728.000, 164.000], ["M9", 728.000, 168.000], ["M9", 728.000, 172.000], ["M9", 728.000, 176.000],
    ["M9", 728.000, 208.000], ["M9", 728.000, 212.000], ["M9", 728.000, 216.000], ["M9", 728.000, 220.000], ["M9", 728.000, 224.000],
    ["M9", 728.000, 256.000], ["M9", 728.000, 260.000], ["M9", 728.000, 264.000], ["M9", 728.000, 268.000], ["M9", 728.000, 272.000],
    ["M9", 728.000, 304.000], ["M9", 728.000, 308.000], ["M9", 728.000, 312.000], ["M9", 728.000, 316.000], ["M9", 728.000, 320.000],
    ["M9", 728.000, 352.000], ["M9", 728.000, 356.000], ["M9", 728.000, 360.000], ["M9", 728.000, 364.000], ["M9", 728.000, 368.000],
    ["M9", 728.000, 400.000], ["M9", 728.000, 404.000], ["M9", 728.000, 408.000], ["M9", 728.000, 412.000], ["M9", 728.000, 416.000],
]

[[mode]]
name = "func"
sdc = ["constraints/ldec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldec_top.shift.sdc"]

[[macro]]
name = "ldec_slice"
report = "build/signoff/ldec_slice/report.json"
lef = "build/ldec_slice/views/ldec_slice.lef"
gds = "build/ldec_slice/final/ldec_slice.gds"
lib = { slow = "build/ldec_slice/views/ldec_slice_SS.lib", typical = "build/ldec_slice/views/ldec_slice_TT.lib", fast = "build/ldec_slice/views/ldec_slice_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized with asynchronous assertion and synchronous release into the domains that it clears"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan chains are stitched by location after the first global placement"

# Scan ports have no functional budget in the specification. In functional
# mode they are held or unread, and the chains' outputs leave the slices
# unregistered, so they get 10% outside; scan shift at 100 MHz keeps the
# functional budgets of the other ports.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode", "s_bits_*", "s_axil_*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["s_hyp_*", "m_lat_*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "s_mv_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "s_ref_*"
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "registers are 32-bit words, so the byte address bits are ignored, and every write sets all 32 bits, so the byte strobes are ignored (interface specification, AXI4-Lite registers)"
