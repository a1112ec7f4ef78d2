# Bump feed points of coal_top, generated from flow/coal_top/pdn.tcl by make top-power-sources
[power]
sources.VDD = [["M9", 16.100, 16.500], ["M9", 22.500, 16.500], ["M9", 28.900, 16.500], ["M9", 16.100, 22.500], ["M9", 22.500, 22.500], ["M9", 28.900, 22.500], ["M9", 16.100, 28.500], ["M9", 22.500, 28.500], ["M9", 28.900, 28.500], ["M9", 16.100, 61.500], ["M9", 22.500, 61.500], ["M9", 28.900, 61.500], ["M9", 16.100, 67.500], ["M9", 22.500, 67.500], ["M9", 28.900, 67.500], ["M9", 16.100, 73.500], ["M9", 22.500, 73.500], ["M9", 28.900, 73.500], ["M9", 16.100, 106.500], ["M9", 22.500, 106.500], ["M9", 28.900, 106.500], ["M9", 16.100, 112.500], ["M9", 22.500, 112.500], ["M9", 28.900, 112.500], ["M9", 16.100, 118.500], ["M9", 22.500, 118.500], ["M9", 28.900, 118.500], ["M9", 16.100, 151.500], ["M9", 22.500, 151.500], ["M9", 28.900, 151.500], ["M9", 16.100, 157.500], ["M9", 22.500, 157.500], ["M9", 28.900, 157.500], ["M9", 16.100, 163.500], ["M9", 22.500, 163.500], ["M9", 28.900, 163.500], ["M9", 16.100, 196.500], ["M9", 22.500, 196.500], ["M9", 28.900, 196.500], ["M9", 16.100, 202.500], ["M9", 22.500, 202.500], ["M9", 28.900, 202.500], ["M9", 16.100, 208.500], ["M9", 22.500, 208.500], ["M9", 28.900, 208.500], ["M9", 106.100, 16.500], ["M9", 112.500, 16.500], ["M9", 118.900, 16.500], ["M9", 106.100, 22.500], ["M9", 112.500, 22.500], ["M9", 118.900, 22.500], ["M9", 106.100, 28.500], ["M9", 112.500, 28.500], ["M9", 118.900, 28.500], ["M9", 106.100, 61.500], ["M9", 112.500, 61.500], ["M9", 118.900, 61.500], ["M9", 106.100, 67.500], ["M9", 112.500, 67.500], ["M9", 118.900, 67.500], ["M9", 106.100, 73.500], ["M9", 112.500, 73.500], ["M9", 118.900, 73.500], ["M9", 106.100, 106.500], ["M9", 112.500, 106.500], ["M9", 118.900, 106.500], ["M9", 106.100, 112.500], ["M9", 112.500, 112.500], ["M9", 118.900, 112.500], ["M9", 106.100, 118.500], ["M9", 112.500, 118.500], ["M9", 118.900, 118.500], ["M9", 106.100, 151.500], ["M9", 112.500, 151.500], ["M9", 118.900, 151.500], ["M9", 106.100, 157.500], ["M9", 112.500, 157.500], ["M9", 118.900, 157.500], ["M9", 106.100, 163.500], ["M9", 112.500, 163.500], ["M9", 118.900, 163.500], ["M9", 106.100, 196.500], ["M9", 112.500, 196.500], ["M9", 118.900, 196.500], ["M9", 106.100, 202.500], ["M9", 112.500, 202.500], ["M9", 118.900, 202.500], ["M9", 106.100, 208.500], ["M9", 112.500, 208.500], ["M9", 118.900, 208.500], ["M9", 196.100, 16.500], ["M9", 202.500, 16.500], ["M9", 208.900, 16.500], ["M9", 196.100, 22.500], ["M9", 202.500, 22.500], ["M9", 208.900, 22.500], ["M9", 196.100, 28.500], ["M9", 202.500, 28.500], ["M9", 208.900, 28.500], ["M9", 196.100, 61.500], ["M9", 202.500, 61.500], ["M9", 208.900, 61.500], ["M9", 196.100, 67.500], ["M9", 202.500, 67.500], ["M9", 208.900, 67.500], ["M9", 196.100, 73.500], ["M9", 202.500, 73.500], ["M9", 208.900, 73.500], ["M9", 196.100, 106.500], ["M9", 202.500, 106.500], ["M9", 208.900, 106.500], ["M9", 196.100, 112.500], ["M9", 202.500, 112.500], ["M9", 208.900, 112.500], ["M9", 196.100, 118.500], ["M9", 202.500, 118.500], ["M9", 208.900, 118.500], ["M9", 196.100, 151.500], ["M9", 202.500, 151.500], ["M9", 208.900, 151.500], ["M9", 196.100, 157.500], ["M9", 202.500, 157.500], ["M9", 208.900, 157.500], ["M9", 196.100, 163.500], ["M9", 202.500, 163.500], ["M9", 208.900, 163.500], ["M9", 196.100, 196.500], ["M9", 202.500, 196.500], ["M9", 208.900, 196.500], ["M9", 196.100, 202.500], ["M9", 202.500, 202.500], ["M9", 208.900, 202.500], ["M9", 196.100, 208.500], ["M9", 202.500, 208.500], ["M9", 208.900, 208.500], ["M9", 286.100, 16.500], ["M9", 292.500, 16.500], ["M9", 298.900, 16.500], ["M9", 286.100, 22.500], ["M9", 292.500, 22.500], ["M9", 298.900, 22.500], ["M9", 286.100, 28.500], ["M9", 292.500, 28.500], ["M9", 298.900, 28.500], ["M9", 286.100, 61.500], ["M9", 292.500, 61.500], ["M9", 298.900, 61.500], ["M9", 286.100, 67.500], ["M9", 292.500, 67.500], ["M9", 298.900, 67.500], ["M9", 286.100, 73.500], ["M9", 292.500, 73.500], ["M9", 298.900, 73.500], ["M9", 286.100, 106.500], ["M9", 292.500, 106.500], ["M9", 298.900, 106.500], ["M9", 286.100, 112.500], ["M9", 292.500, 112.500], ["M9", 298.900, 112.500], ["M9", 286.100, 118.500], ["M9", 292.500, 118.500], ["M9", 298.900, 118.500], ["M9", 286.100, 151.500], ["M9", 292.500, 151.500], ["M9", 298.900, 151.500], ["M9", 286.100, 157.500], ["M9", 292.500, 157.500], ["M9", 298.900, 157.500], ["M9", 286.100, 163.500], ["M9", 292.500, 163.500], ["M9", 298.900, 163.500], ["M9", 286.100, 196.500], ["M9", 292.500, 196.500], ["M9", 298.900, 196.500], ["M9", 286.100, 202.500], ["M9", 292.500, 202.500], ["M9", 298.900, 202.500], ["M9", 286.100, 208.500], ["M9", 292.500, 208.500], ["M9", 298.900, 208.500], ["M9", 376.100, 16.500], ["M9", 382.500, 16.500], ["M9", 388.900, 16.500], ["M9", 376.100, 22.500], ["M9", 382.500, 22.500], ["M9", 388.900, 22.500], ["M9", 376.100, 28.500], ["M9", 382.500, 28.500], ["M9", 388.900, 28.500], ["M9", 376.100, 61.500], ["M9", 382.500, 61.500], ["M9", 388.900, 61.500], ["M9", 376.100, 67.500], ["M9", 382.500, 67.500], ["M9", 388.900, 67.500], ["M9", 376.100, 73.500], ["M9", 382.500, 73.500], ["M9", 388.900, 73.500], ["M9", 376.100, 106.500], ["M9", 382.500, 106.500], ["M9", 388.900, 106.500], ["M9", 376.100, 112.500], ["M9", 382.500, 112.500], ["M9", 388.900, 112.500], ["M9", 376.100, 118.500], ["M9", 382.500, 118.500], ["M9", 388.900, 118.500], ["M9", 376.100, 151.500], ["M9", 382.500, 151.500], ["M9", 388.900, 151.500], ["M9", 376.100, 157.500], ["M9", 382.500, 157.500], ["M9", 388.900, 157.500], ["M9", 376.100, 163.500], ["M9", 382.500, 163.500], ["M9", 388.900, 163.500], ["M9", 376.100, 196.500], ["M9", 382.500, 196.500], ["M9", 388.900, 196.500], ["M9", 376.100, 202.500], ["M9", 382.500, 202.500], ["M9", 388.900, 202.500], ["M9", 376.100, 208.500], ["M9", 382.500, 208.500], ["M9", 388.900, 208.500], ["M9", 466.100, 16.500], ["M9", 472.500, 16.500], ["M9", 478.900, 16.500], ["M9", 466.100, 22.500], ["M9", 472.500, 22.500], ["M9", 478.900, 22.500], ["M9", 466.100, 28.500], ["M9", 472.500, 28.500], ["M9", 478.900, 28.500], ["M9", 466.100, 61.500], ["M9", 472.500, 61.500], ["M9", 478.900, 61.500], ["M9", 466.100, 67.500], ["M9", 472.500, 67.500], ["M9", 478.900, 67.500], ["M9", 466.100, 73.500], ["M9", 472.500, 73.500], ["M9", 478.900, 73.500], ["M9", 466.100, 106.500], ["M9", 472.500, 106.500], ["M9", 478.900, 106.500], ["M9", 466.100, 112.500], ["M9", 472.500, 112.500], ["M9", 478.900, 112.500], ["M9", 466.100, 118.500], ["M9", 472.500, 118.500], ["M9", 478.900, 118.500], ["M9", 466.100, 151.500], ["M9", 472.500, 151.500], ["M9", 478.900, 151.500], ["M9", 466.100, 157.500], ["M9", 472.500, 157.500], ["M9", 478.900, 157.500], ["M9", 466.100, 163.500], ["M9", 472.500, 163.500], ["M9", 478.900, 163.500], ["M9", 466.100, 196.500], ["M9", 472.500, 196.500], ["M9", 478.900, 196.500], ["M9", 466.100, 202.500], ["M9", 472.500, 202.500], ["M9", 478.900, 202.500], ["M9", 466.100, 208.500], ["M9", 472.500, 208.500], ["M9", 478.900, 208.500], ["M9", 556.100, 16.500], ["M9", 562.500, 16.500], ["M9", 568.900, 16.500], ["M9", 556.100, 22.500], ["M9", 562.500, 22.500], ["M9", 568.900, 22.500], ["M9", 556.100, 28.500], ["M9", 562.500, 28.500], ["M9", 568.900, 28.500], ["M9", 556.100, 61.500], ["M9", 562.500, 61.500], ["M9", 568.900, 61.500], ["M9", 556.100, 67.500], ["M9", 562.500, 67.500], ["M9", 568.900, 67.500], ["M9", 556.100, 73.500], ["M9", 562.500, 73.500], ["M9", 568.900, 73.500], ["M9", 556.100, 106.500], ["M9", 562.500, 106.500], ["M9", 568.900, 106.500], ["M9", 556.100, 112.500], ["M9", 562.500, 112.500], ["M9", 568.900, 112.500], ["M9", 556.100, 118.500], ["M9", 562.500, 118.500], ["M9", 568.900, 118.500], ["M9", 556.100, 151.500], ["M9", 562.500, 151.500], ["M9", 568.900, 151.500], ["M9", 556.100, 157.500], ["M9", 562.500, 157.500], ["M9", 568.900, 157.500], ["M9", 556.100, 163.500], ["M9", 562.500, 163.500], ["M9", 568.900, 163.500], ["M9", 556.100, 196.500], ["M9", 562.500, 196.500], ["M9", 568.900, 196.500], ["M9", 556.100, 202.500], ["M9", 562.500, 202.500], ["M9", 568.900, 202.500], ["M9", 556.100, 208.500], ["M9", 562.500, 208.500], ["M9", 568.900, 208.500], ["M9", 646.100, 16.500], ["M9", 652.500, 16.500], ["M9", 658.900, 16.500], ["M9", 646.100, 22.500], ["M9", 652.500, 22.500], ["M9", 658.900, 22.500], ["M9", 646.100, 28.500], ["M9", 652.500, 28.500], ["M9", 658.900, 28.500], ["M9", 646.100, 61.500], ["M9", 652.500, 61.500], ["M9", 658.900, 61.500], ["M9", 646.100, 67.500], ["M9", 652.500, 67.500], ["M9", 658.900, 67.500], ["M9", 646.100, 73.500], ["M9", 652.500, 73.500], ["M9", 658.900, 73.500], ["M9", 646.100, 106.500], ["M9", 652.500, 106.500], ["M9", 658.900, 106.500], ["M9", 646.100, 112.500], ["M9", 652.500, 112.500], ["M9", 658.900, 112.500], ["M9", 646.100, 118.500], ["M9", 652.500, 118.500], ["M9", 658.900, 118.500], ["M9", 646.100, 151.500], ["M9", 652.500, 151.500], ["M9", 658.900, 151.500], ["M9", 646.100, 157.500], ["M9", 652.500, 157.500], ["M9", 658.900, 157.500], ["M9", 646.100, 163.500], ["M9", 652.500, 163.500], ["M9", 658.900, 163.500], ["M9", 646.100, 196.500], ["M9", 652.500, 196.500], ["M9", 658.900, 196.500], ["M9", 646.100, 202.500], ["M9", 652.500, 202.500], ["M9", 658.900, 202.500], ["M9", 646.100, 208.500], ["M9", 652.500, 208.500], ["M9", 658.900, 208.500]]
sources.VSS = [["M9", 61.100, 16.500], ["M9", 67.500, 16.500], ["M9", 73.900, 16.500], ["M9", 61.100, 22.500], ["M9", 67.500, 22.500], ["M9", 73.900, 22.500], ["M9", 61.100, 28.500], ["M9", 67.500, 28.500], ["M9", 73.900, 28.500], ["M9", 61.100, 61.500], ["M9", 67.500, 61.500], ["M9", 73.900, 61.500], ["M9", 61.100, 67.500], ["M9", 67.500, 67.500], ["M9", 73.900, 67.500], ["M9", 61.100, 73.500], ["M9", 67.500, 73.500], ["M9", 73.900, 73.500], ["M9", 61.100, 106.500], ["M9", 67.500, 106.500], ["M9", 73.900, 106.500], ["M9", 61.100, 112.500], ["M9", 67.500, 112.500], ["M9", 73.900, 112.500], ["M9", 61.100, 118.500], ["M9", 67.500, 118.500], ["M9", 73.900, 118.500], ["M9", 61.100, 151.500], ["M9", 67.500, 151.500], ["M9", 73.900, 151.500], ["M9", 61.100, 157.500], ["M9", 67.500, 157.500], ["M9", 73.900, 157.500], ["M9", 61.100, 163.500], ["M9", 67.500, 163.500], ["M9", 73.900, 163.500], ["M9", 61.100, 196.500], ["M9", 67.500, 196.500], ["M9", 73.900, 196.500], ["M9", 61.100, 202.500], ["M9", 67.500, 202.500], ["M9", 73.900, 202.500], ["M9", 61.100, 208.500], ["M9", 67.500, 208.500], ["M9", 73.900, 208.500], ["M9", 151.100, 16.500], ["M9", 157.500, 16.500], ["M9", 163.900, 16.500], ["M9", 151.100, 22.500], ["M9", 157.500, 22.500], ["M9", 163.900, 22.500], ["M9", 151.100, 28.500], ["M9", 157.500, 28.500], ["M9", 163.900, 28.500], ["M9", 151.100, 61.500], ["M9", 157.500, 61.500], ["M9", 163.900, 61.500], ["M9", 151.100, 67.500], ["M9", 157.500, 67.500], ["M9", 163.900, 67.500], ["M9", 151.100, 73.500], ["M9", 157.500, 73.500], ["M9", 163.900, 73.500], ["M9", 151.100, 106.500], ["M9", 157.500, 106.500], ["M9", 163.900, 106.500], ["M9", 151.100, 112.500], ["M9", 157.500, 112.500], ["M9", 163.900, 112.500], ["M9", 151.100, 118.500], ["M9", 157.500, 118.500], ["M9", 163.900, 118.500], ["M9", 151.100, 151.500], ["M9", 157.500, 151.500], ["M9", 163.900, 151.500], ["M9", 151.100, 157.500], ["M9", 157.500, 157.500], ["M9", 163.900, 157.500], ["M9", 151.100, 163.500], ["M9", 157.500, 163.500], ["M9", 163.900, 163.500], ["M9", 151.100, 196.500], ["M9", 157.500, 196.500], ["M9", 163.900, 196.500], ["M9", 151.100, 202.500], ["M9", 157.500, 202.500], ["M9", 163.900, 202.500], ["M9", 151.100, 208.500], ["M9", 157.500, 208.500], ["M9", 163.900, 208.500], ["M9", 241.100, 16.500], ["M9", 247.500, 16.500], ["M9", 253.900, 16.500], ["M9", 241.100, 22.500], ["M9", 247.500, 22.500], ["M9", 253.900, 22.500], ["M9", 241.100, 28.500], ["M9", 247.500, 28.500], ["M9", 253.900, 28.500], ["M9", 241.100, 61.500], ["M9", 247.500, 61.500], ["M9", 253.900, 61.500], ["M9", 241.100, 67.500], ["M9", 247.500, 67.500], ["M9", 253.900, 67.500], ["M9", 241.100, 73.500], ["M9", 247.500, 73.500], ["M9", 253.900, 73.500], ["M9", 241.100, 106.500], ["M9", 247.500, 106.500], ["M9", 253.900, 106.500], ["M9", 241.100, 112.500], ["M9", 247.500, 112.500], ["M9", 253.900, 112.500], ["M9", 241.100, 118.500], ["M9", 247.500, 118.500], ["M9", 253.900, 118.500], ["M9", 241.100, 151.500], ["M9", 247.500, 151.500], ["M9", 253.900, 151.500], ["M9", 241.100, 157.500], ["M9", 247.500, 157.500], ["M9", 253.900, 157.500], ["M9", 241.100, 163.500], ["M9", 247.500, 163.500], ["M9", 253.900, 163.500], ["M9", 241.100, 196.500], ["M9", 247.500, 196.500], ["M9", 253.900, 196.500], ["M9", 241.100, 202.500], ["M9", 247.500, 202.500], ["M9", 253.900, 202.500], ["M9", 241.100, 208.500], ["M9", 247.500, 208.500], ["M9", 253.900, 208.500], ["M9", 331.100, 16.500], ["M9", 337.500, 16.500], ["M9", 343.900, 16.500], ["M9", 331.100, 22.500], ["M9", 337.500, 22.500], ["M9", 343.900, 22.500], ["M9", 331.100, 28.500], ["M9", 337.500, 28.500], ["M9", 343.900, 28.500], ["M9", 331.100, 61.500], ["M9", 337.500, 61.500], ["M9", 343.900, 61.500], ["M9", 331.100, 67.500], ["M9", 337.500, 67.500], ["M9", 343.900, 67.500], ["M9", 331.100, 73.500], ["M9", 337.500, 73.500], ["M9", 343.900, 73.500], ["M9", 331.100, 106.500], ["M9", 337.500, 106.500], ["M9", 343.900, 106.500], ["M9", 331.100, 112.500], ["M9", 337.500, 112.500], ["M9", 343.900, 112.500], ["M9", 331.100, 118.500], ["M9", 337.500, 118.500], ["M9", 343.900, 118.500], ["M9", 331.100, 151.500], ["M9", 337.500, 151.500], ["M9", 343.900, 151.500], ["M9", 331.100, 157.500], ["M9", 337.500, 157.500], ["M9", 343.900, 157.500], ["M9", 331.100, 163.500], ["M9", 337.500, 163.500], ["M9", 343.900, 163.500], ["M9", 331.100, 196.500], ["M9", 337.500, 196.500], ["M9", 343.900, 196.500], ["M9", 331.100, 202.500], ["M9", 337.500, 202.500], ["M9", 343.900, 202.500], ["M9", 331.100, 208.500], ["M9", 337.500, 208.500], ["M9", 343.900, 208.500], ["M9", 421.100, 16.500], ["M9", 427.500, 16.500], ["M9", 433.900, 16.500], ["M9", 421.100, 22.500], ["M9", 427.500, 22.500], ["M9", 433.900, 22.500], ["M9", 421.100, 28.500], ["M9", 427.500, 28.500], ["M9", 433.900, 28.500], ["M9", 421.100, 61.500], ["M9", 427.500, 61.500], ["M9", 433.900, 61.500], ["M9", 421.100, 67.500], ["M9", 427.500, 67.500], ["M9", 433.900, 67.500], ["M9", 421.100, 73.500], ["M9", 427.500, 73.500], ["M9", 433.900, 73.500], ["M9", 421.100, 106.500], ["M9", 427.500, 106.500], ["M9", 433.900, 106.500], ["M9", 421.100, 112.500], ["M9", 427.500, 112.500], ["M9", 433.900, 112.500], ["M9", 421.100, 118.500], ["M9", 427.500, 118.500], ["M9", 433.900, 118.500], ["M9", 421.100, 151.500], ["M9", 427.500, 151.500], ["M9", 433.900, 151.500], ["M9", 421.100, 157.500], ["M9", 427.500, 157.500], ["M9", 433.900, 157.500], ["M9", 421.100, 163.500], ["M9", 427.500, 163.500], ["M9", 433.900, 163.500], ["M9", 421.100, 196.500], ["M9", 427.500, 196.500], ["M9", 433.900, 196.500], ["M9", 421.100, 202.500], ["M9", 427.500, 202.500], ["M9", 433.900, 202.500], ["M9", 421.100, 208.500], ["M9", 427.500, 208.500], ["M9", 433.900, 208.500], ["M9", 511.100, 16.500], ["M9", 517.500, 16.500], ["M9", 523.900, 16.500], ["M9", 511.100, 22.500], ["M9", 517.500, 22.500], ["M9", 523.900, 22.500], ["M9", 511.100, 28.500], ["M9", 517.500, 28.500], ["M9", 523.900, 28.500], ["M9", 511.100, 61.500], ["M9", 517.500, 61.500], ["M9", 523.900, 61.500], ["M9", 511.100, 67.500], ["M9", 517.500, 67.500], ["M9", 523.900, 67.500], ["M9", 511.100, 73.500], ["M9", 517.500, 73.500], ["M9", 523.900, 73.500], ["M9", 511.100, 106.500], ["M9", 517.500, 106.500], ["M9", 523.900, 106.500], ["M9", 511.100, 112.500], ["M9", 517.500, 112.500], ["M9", 523.900, 112.500], ["M9", 511.100, 118.500], ["M9", 517.500, 118.500], ["M9", 523.900, 118.500], ["M9", 511.100, 151.500], ["M9", 517.500, 151.500], ["M9", 523.900, 151.500], ["M9", 511.100, 157.500], ["M9", 517.500, 157.500], ["M9", 523.900, 157.500], ["M9", 511.100, 163.500], ["M9", 517.500, 163.500], ["M9", 523.900, 163.500], ["M9", 511.100, 196.500], ["M9", 517.500, 196.500], ["M9", 523.900, 196.500], ["M9", 511.100, 202.500], ["M9", 517.500, 202.500], ["M9", 523.900, 202.500], ["M9", 511.100, 208.500], ["M9", 517.500, 208.500], ["M9", 523.900, 208.500], ["M9", 601.100, 16.500], ["M9", 607.500, 16.500], ["M9", 613.900, 16.500], ["M9", 601.100, 22.500], ["M9", 607.500, 22.500], ["M9", 613.900, 22.500], ["M9", 601.100, 28.500], ["M9", 607.500, 28.500], ["M9", 613.900, 28.500], ["M9", 601.100, 61.500], ["M9", 607.500, 61.500], ["M9", 613.900, 61.500], ["M9", 601.100, 67.500], ["M9", 607.500, 67.500], ["M9", 613.900, 67.500], ["M9", 601.100, 73.500], ["M9", 607.500, 73.500], ["M9", 613.900, 73.500], ["M9", 601.100, 106.500], ["M9", 607.500, 106.500], ["M9", 613.900, 106.500], ["M9", 601.100, 112.500], ["M9", 607.500, 112.500], ["M9", 613.900, 112.500], ["M9", 601.100, 118.500], ["M9", 607.500, 118.500], ["M9", 613.900, 118.500], ["M9", 601.100, 151.500], ["M9", 607.500, 151.500], ["M9", 613.900, 151.500], ["M9", 601.100, 157.500], ["M9", 607.500, 157.500], ["M9", 613.900, 157.500], ["M9", 601.100, 163.500], ["M9", 607.500, 163.500], ["M9", 613.900, 163.500], ["M9", 601.100, 196.500], ["M9", 607.500, 196.500], ["M9", 613.900, 196.500], ["M9", 601.100, 202.500], ["M9", 607.500, 202.500], ["M9", 613.900, 202.500], ["M9", 601.100, 208.500], ["M9", 607.500, 208.500], ["M9", 613.900, 208.500], ["M9", 691.100, 16.500], ["M9", 697.500, 16.500], ["M9", 703.900, 16.500], ["M9", 691.100, 22.500], ["M9", 697.500, 22.500], ["M9", 703.900, 22.500], ["M9", 691.100, 28.500], ["M9", 697.500, 28.500], ["M9", 703.900, 28.500], ["M9", 691.100, 61.500], ["M9", 697.500, 61.500], ["M9", 703.900, 61.500], ["M9", 691.100, 67.500], ["M9", 697.500, 67.500], ["M9", 703.900, 67.500], ["M9", 691.100, 73.500], ["M9", 697.500, 73.500], ["M9", 703.900, 73.500], ["M9", 691.100, 106.500], ["M9", 697.500, 106.500], ["M9", 703.900, 106.500], ["M9", 691.100, 112.500], ["M9", 697.500, 112.500], ["M9", 703.900, 112.500], ["M9", 691.100, 118.500], ["M9", 697.500, 118.500], ["M9", 703.900, 118.500], ["M9", 691.100, 151.500], ["M9", 697.500, 151.500], ["M9", 703.900, 151.500], ["M9", 691.100, 157.500], ["M9", 697.500, 157.500], ["M9", 703.900, 157.500], ["M9", 691.100, 163.500], ["M9", 697.500, 163.500], ["M9", 703.900, 163.500], ["M9", 691.100, 196.500], ["M9", 697.500, 196.500], ["M9", 703.900, 196.500], ["M9", 691.100, 202.500], ["M9", 697.500, 202.500], ["M9", 703.900, 202.500], ["M9", 691.100, 208.500], ["M9", 697.500, 208.500], ["M9", 703.900, 208.500]]
