# Channel between tiles and spine height, read by the pin placement and the
# tile placement. The die in config.mk follows from them and the tile size.
set channel 10.368
set spine 64.8
