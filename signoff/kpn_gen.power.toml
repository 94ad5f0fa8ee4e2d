# Written by flow/pnr/feed_points.py, rerun it instead of editing
# kpn_gen as u_gen0: build/kpn_top/pdn.odb over build/route-dev/kpn_gen/final.odb

[power]
sources.VDD = [["M6", 3.248, 2.544], ["M6", 3.248, 6.864], ["M6", 3.248, 11.184], ["M6", 3.248, 15.504], ["M6", 3.248, 19.824], ["M6", 3.248, 24.144], ["M6", 3.248, 28.464], ["M6", 3.248, 32.784], ["M6", 3.248, 37.104], ["M6", 3.248, 41.424], ["M6", 3.248, 45.744], ["M6", 3.248, 50.064], ["M6", 3.248, 54.384], ["M6", 3.248, 58.704], ["M6", 3.248, 63.024], ["M6", 3.248, 67.344], ["M6", 3.248, 71.664], ["M6", 3.248, 75.984], ["M6", 3.248, 80.304], ["M6", 3.248, 84.624], ["M6", 3.248, 88.944], ["M6", 3.248, 93.264], ["M6", 14.048, 2.544], ["M6", 14.048, 6.864], ["M6", 14.048, 11.184], ["M6", 14.048, 15.504], ["M6", 14.048, 19.824], ["M6", 14.048, 24.144], ["M6", 14.048, 28.464], ["M6", 14.048, 32.784], ["M6", 14.048, 37.104], ["M6", 14.048, 41.424], ["M6", 14.048, 45.744], ["M6", 14.048, 50.064], ["M6", 14.048, 54.384], ["M6", 14.048, 58.704], ["M6", 14.048, 63.024], ["M6", 14.048, 67.344], ["M6", 14.048, 71.664], ["M6", 14.048, 75.984], ["M6", 14.048, 80.304], ["M6", 14.048, 84.624], ["M6", 14.048, 88.944], ["M6", 14.048, 93.264], ["M6", 24.848, 2.544], ["M6", 24.848, 6.864], ["M6", 24.848, 11.184], ["M6", 24.848, 15.504], ["M6", 24.848, 19.824], ["M6", 24.848, 24.144], ["M6", 24.848, 28.464], ["M6", 24.848, 32.784], ["M6", 24.848, 37.104], ["M6", 24.848, 41.424], ["M6", 24.848, 45.744], ["M6", 24.848, 50.064], ["M6", 24.848, 54.384], ["M6", 24.848, 58.704], ["M6", 24.848, 63.024], ["M6", 24.848, 67.344], ["M6", 24.848, 71.664], ["M6", 24.848, 75.984], ["M6", 24.848, 80.304], ["M6", 24.848, 84.624], ["M6", 24.848, 88.944], ["M6", 24.848, 93.264], ["M6", 35.648, 2.544], ["M6", 35.648, 6.864], ["M6", 35.648, 11.184], ["M6", 35.648, 15.504], ["M6", 35.648, 19.824], ["M6", 35.648, 24.144], ["M6", 35.648, 28.464], ["M6", 35.648, 32.784], ["M6", 35.648, 37.104], ["M6", 35.648, 41.424], ["M6", 35.648, 45.744], ["M6", 35.648, 50.064], ["M6", 35.648, 54.384], ["M6", 35.648, 58.704], ["M6", 35.648, 63.024], ["M6", 35.648, 67.344], ["M6", 35.648, 71.664], ["M6", 35.648, 75.984], ["M6", 35.648, 80.304], ["M6", 35.648, 84.624], ["M6", 35.648, 88.944], ["M6", 35.648, 93.264], ["M6", 46.448, 2.544], ["M6", 46.448, 93.264], ["M6", 57.248, 2.544], ["M6", 57.248, 93.264], ["M6", 68.048, 2.544], ["M6", 68.048, 93.264], ["M6", 78.848, 2.544], ["M6", 78.848, 93.264], ["M6", 89.648, 2.544], ["M6", 89.648, 93.264], ["M6", 100.448, 2.544], ["M6", 100.448, 93.264], ["M6", 111.248, 2.544], ["M6", 111.248, 93.264], ["M6", 122.048, 2.544], ["M6", 122.048, 6.864], ["M6", 122.048, 11.184], ["M6", 122.048, 15.504], ["M6", 122.048, 19.824], ["M6", 122.048, 24.144], ["M6", 122.048, 28.464], ["M6", 122.048, 32.784], ["M6", 122.048, 37.104], ["M6", 122.048, 41.424], ["M6", 122.048, 45.744], ["M6", 122.048, 50.064], ["M6", 122.048, 54.384], ["M6", 122.048, 58.704], ["M6", 122.048, 63.024], ["M6", 122.048, 67.344], ["M6", 122.048, 71.664], ["M6", 122.048, 75.984], ["M6", 122.048, 80.304], ["M6", 122.048, 84.624], ["M6", 122.048, 88.944], ["M6", 122.048, 93.264], ["M6", 132.848, 2.544], ["M6", 132.848, 6.864], ["M6", 132.848, 11.184], ["M6", 132.848, 15.504], ["M6", 132.848, 19.824], ["M6", 132.848, 24.144], ["M6", 132.848, 28.464], ["M6", 132.848, 32.784], ["M6", 132.848, 37.104], ["M6", 132.848, 41.424], ["M6", 132.848, 45.744], ["M6", 132.848, 50.064], ["M6", 132.848, 54.384], ["M6", 132.848, 58.704], ["M6", 132.848, 63.024], ["M6", 132.848, 67.344], ["M6", 132.848, 71.664], ["M6", 132.848, 75.984], ["M6", 132.848, 80.304], ["M6", 132.848, 84.624], ["M6", 132.848, 88.944], ["M6", 132.848, 93.264], ["M6", 143.648, 2.544], ["M6", 143.648, 6.864], ["M6", 143.648, 11.184], ["M6", 143.648, 15.504], ["M6", 143.648, 19.824], ["M6", 143.648, 24.144], ["M6", 143.648, 28.464], ["M6", 143.648, 32.784], ["M6", 143.648, 37.104], ["M6", 143.648, 41.424], ["M6", 143.648, 45.744], ["M6", 143.648, 50.064], ["M6", 143.648, 54.384], ["M6", 143.648, 58.704], ["M6", 143.648, 63.024], ["M6", 143.648, 67.344], ["M6", 143.648, 71.664], ["M6", 143.648, 75.984], ["M6", 143.648, 80.304], ["M6", 143.648, 84.624], ["M6", 143.648, 88.944], ["M6", 143.648, 93.264], ["M6", 154.448, 2.544], ["M6", 154.448, 6.864], ["M6", 154.448, 11.184], ["M6", 154.448, 15.504], ["M6", 154.448, 19.824], ["M6", 154.448, 24.144], ["M6", 154.448, 28.464], ["M6", 154.448, 32.784], ["M6", 154.448, 37.104], ["M6", 154.448, 41.424], ["M6", 154.448, 45.744], ["M6", 154.448, 50.064], ["M6", 154.448, 54.384], ["M6", 154.448, 58.704], ["M6", 154.448, 63.024], ["M6", 154.448, 67.344], ["M6", 154.448, 71.664], ["M6", 154.448, 75.984], ["M6", 154.448, 80.304], ["M6", 154.448, 84.624], ["M6", 154.448, 88.944], ["M6", 154.448, 93.264]]
sources.VSS = [["M6", 2.160, 2.160], ["M6", 2.160, 6.480], ["M6", 2.160, 10.800], ["M6", 2.160, 15.120], ["M6", 2.160, 19.440], ["M6", 2.160, 23.760], ["M6", 2.160, 28.080], ["M6", 2.160, 32.400], ["M6", 2.160, 36.720], ["M6", 2.160, 41.040], ["M6", 2.160, 45.360], ["M6", 2.160, 49.680], ["M6", 2.160, 54.000], ["M6", 2.160, 58.320], ["M6", 2.160, 62.640], ["M6", 2.160, 66.960], ["M6", 2.160, 71.280], ["M6", 2.160, 75.600], ["M6", 2.160, 79.920], ["M6", 2.160, 84.240], ["M6", 2.160, 88.560], ["M6", 2.160, 92.880], ["M6", 12.960, 2.160], ["M6", 12.960, 6.480], ["M6", 12.960, 10.800], ["M6", 12.960, 15.120], ["M6", 12.960, 19.440], ["M6", 12.960, 23.760], ["M6", 12.960, 28.080], ["M6", 12.960, 32.400], ["M6", 12.960, 36.720], ["M6", 12.960, 41.040], ["M6", 12.960, 45.360], ["M6", 12.960, 49.680], ["M6", 12.960, 54.000], ["M6", 12.960, 58.320], ["M6", 12.960, 62.640], ["M6", 12.960, 66.960], ["M6", 12.960, 71.280], ["M6", 12.960, 75.600], ["M6", 12.960, 79.920], ["M6", 12.960, 84.240], ["M6", 12.960, 88.560], ["M6", 12.960, 92.880], ["M6", 23.760, 2.160], ["M6", 23.760, 6.480], ["M6", 23.760, 10.800], ["M6", 23.760, 15.120], ["M6", 23.760, 19.440], ["M6", 23.760, 23.760], ["M6", 23.760, 28.080], ["M6", 23.760, 32.400], ["M6", 23.760, 36.720], ["M6", 23.760, 41.040], ["M6", 23.760, 45.360], ["M6", 23.760, 49.680], ["M6", 23.760, 54.000], ["M6", 23.760, 58.320], ["M6", 23.760, 62.640], ["M6", 23.760, 66.960], ["M6", 23.760, 71.280], ["M6", 23.760, 75.600], ["M6", 23.760, 79.920], ["M6", 23.760, 84.240], ["M6", 23.760, 88.560], ["M6", 23.760, 92.880], ["M6", 34.560, 2.160], ["M6", 34.560, 6.480], ["M6", 34.560, 10.800], ["M6", 34.560, 15.120], ["M6", 34.560, 19.440], ["M6", 34.560, 23.760], ["M6", 34.560, 28.080], ["M6", 34.560, 32.400], ["M6", 34.560, 36.720], ["M6", 34.560, 41.040], ["M6", 34.560, 45.360], ["M6", 34.560, 49.680], ["M6", 34.560, 54.000], ["M6", 34.560, 58.320], ["M6", 34.560, 62.640], ["M6", 34.560, 66.960], ["M6", 34.560, 71.280], ["M6", 34.560, 75.600], ["M6", 34.560, 79.920], ["M6", 34.560, 84.240], ["M6", 34.560, 88.560], ["M6", 34.560, 92.880], ["M6", 45.360, 2.160], ["M6", 45.360, 92.880], ["M6", 56.160, 2.160], ["M6", 56.160, 92.880], ["M6", 66.960, 2.160], ["M6", 66.960, 92.880], ["M6", 77.760, 2.160], ["M6", 77.760, 92.880], ["M6", 88.560, 2.160], ["M6", 88.560, 92.880], ["M6", 99.360, 2.160], ["M6", 99.360, 92.880], ["M6", 110.160, 2.160], ["M6", 110.160, 92.880], ["M6", 120.960, 2.160], ["M6", 120.960, 6.480], ["M6", 120.960, 10.800], ["M6", 120.960, 15.120], ["M6", 120.960, 19.440], ["M6", 120.960, 23.760], ["M6", 120.960, 28.080], ["M6", 120.960, 32.400], ["M6", 120.960, 36.720], ["M6", 120.960, 41.040], ["M6", 120.960, 45.360], ["M6", 120.960, 49.680], ["M6", 120.960, 54.000], ["M6", 120.960, 58.320], ["M6", 120.960, 62.640], ["M6", 120.960, 66.960], ["M6", 120.960, 71.280], ["M6", 120.960, 75.600], ["M6", 120.960, 79.920], ["M6", 120.960, 84.240], ["M6", 120.960, 88.560], ["M6", 120.960, 92.880], ["M6", 131.760, 2.160], ["M6", 131.760, 6.480], ["M6", 131.760, 10.800], ["M6", 131.760, 15.120], ["M6", 131.760, 19.440], ["M6", 131.760, 23.760], ["M6", 131.760, 28.080], ["M6", 131.760, 32.400], ["M6", 131.760, 36.720], ["M6", 131.760, 41.040], ["M6", 131.760, 45.360], ["M6", 131.760, 49.680], ["M6", 131.760, 54.000], ["M6", 131.760, 58.320], ["M6", 131.760, 62.640], ["M6", 131.760, 66.960], ["M6", 131.760, 71.280], ["M6", 131.760, 75.600], ["M6", 131.760, 79.920], ["M6", 131.760, 84.240], ["M6", 131.760, 88.560], ["M6", 131.760, 92.880], ["M6", 142.560, 2.160], ["M6", 142.560, 6.480], ["M6", 142.560, 10.800], ["M6", 142.560, 15.120], ["M6", 142.560, 19.440], ["M6", 142.560, 23.760], ["M6", 142.560, 28.080], ["M6", 142.560, 32.400], ["M6", 142.560, 36.720], ["M6", 142.560, 41.040], ["M6", 142.560, 45.360], ["M6", 142.560, 49.680], ["M6", 142.560, 54.000], ["M6", 142.560, 58.320], ["M6", 142.560, 62.640], ["M6", 142.560, 66.960], ["M6", 142.560, 71.280], ["M6", 142.560, 75.600], ["M6", 142.560, 79.920], ["M6", 142.560, 84.240], ["M6", 142.560, 88.560], ["M6", 142.560, 92.880], ["M6", 153.360, 2.160], ["M6", 153.360, 6.480], ["M6", 153.360, 10.800], ["M6", 153.360, 15.120], ["M6", 153.360, 19.440], ["M6", 153.360, 23.760], ["M6", 153.360, 28.080], ["M6", 153.360, 32.400], ["M6", 153.360, 36.720], ["M6", 153.360, 41.040], ["M6", 153.360, 45.360], ["M6", 153.360, 49.680], ["M6", 153.360, 54.000], ["M6", 153.360, 58.320], ["M6", 153.360, 62.640], ["M6", 153.360, 66.960], ["M6", 153.360, 71.280], ["M6", 153.360, 75.600], ["M6", 153.360, 79.920], ["M6", 153.360, 84.240], ["M6", 153.360, 88.560], ["M6", 153.360, 92.880]]
