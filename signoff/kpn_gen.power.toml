# Written by flow/pnr/feed_points.py, rerun it instead of editing
# kpn_gen as u_gen0: build/kpn_top/pdn.odb over build/kpn_gen/final.odb

[power]
sources.VDD = [["M6", 3.248, 2.800], ["M6", 3.248, 4.960], ["M6", 3.248, 7.120], ["M6", 3.248, 9.280], ["M6", 3.248, 11.440], ["M6", 3.248, 13.600], ["M6", 3.248, 15.760], ["M6", 3.248, 17.920], ["M6", 3.248, 20.080], ["M6", 3.248, 22.240], ["M6", 3.248, 24.400], ["M6", 3.248, 26.560], ["M6", 3.248, 28.720], ["M6", 3.248, 30.880], ["M6", 3.248, 33.040], ["M6", 3.248, 35.200], ["M6", 3.248, 37.360], ["M6", 3.248, 39.520], ["M6", 3.248, 41.680], ["M6", 3.248, 43.840], ["M6", 3.248, 46.000], ["M6", 3.248, 48.160], ["M6", 3.248, 50.320], ["M6", 3.248, 52.480], ["M6", 3.248, 54.640], ["M6", 3.248, 56.800], ["M6", 3.248, 58.960], ["M6", 3.248, 61.120], ["M6", 3.248, 63.280], ["M6", 3.248, 65.440], ["M6", 3.248, 67.600], ["M6", 3.248, 69.760], ["M6", 3.248, 71.920], ["M6", 3.248, 74.080], ["M6", 3.248, 76.240], ["M6", 3.248, 78.400], ["M6", 3.248, 80.560], ["M6", 3.248, 82.720], ["M6", 3.248, 84.880], ["M6", 3.248, 87.040], ["M6", 3.248, 89.200], ["M6", 3.248, 91.360], ["M6", 3.248, 93.520], ["M6", 3.248, 95.680], ["M6", 14.048, 2.800], ["M6", 14.048, 4.960], ["M6", 14.048, 7.120], ["M6", 14.048, 9.280], ["M6", 14.048, 11.440], ["M6", 14.048, 13.600], ["M6", 14.048, 15.760], ["M6", 14.048, 17.920], ["M6", 14.048, 20.080], ["M6", 14.048, 22.240], ["M6", 14.048, 24.400], ["M6", 14.048, 26.560], ["M6", 14.048, 28.720], ["M6", 14.048, 30.880], ["M6", 14.048, 33.040], ["M6", 14.048, 35.200], ["M6", 14.048, 37.360], ["M6", 14.048, 39.520], ["M6", 14.048, 41.680], ["M6", 14.048, 43.840], ["M6", 14.048, 46.000], ["M6", 14.048, 48.160], ["M6", 14.048, 50.320], ["M6", 14.048, 52.480], ["M6", 14.048, 54.640], ["M6", 14.048, 56.800], ["M6", 14.048, 58.960], ["M6", 14.048, 61.120], ["M6", 14.048, 63.280], ["M6", 14.048, 65.440], ["M6", 14.048, 67.600], ["M6", 14.048, 69.760], ["M6", 14.048, 71.920], ["M6", 14.048, 74.080], ["M6", 14.048, 76.240], ["M6", 14.048, 78.400], ["M6", 14.048, 80.560], ["M6", 14.048, 82.720], ["M6", 14.048, 84.880], ["M6", 14.048, 87.040], ["M6", 14.048, 89.200], ["M6", 14.048, 91.360], ["M6", 14.048, 93.520], ["M6", 14.048, 95.680], ["M6", 24.848, 2.800], ["M6", 24.848, 4.960], ["M6", 24.848, 7.120], ["M6", 24.848, 9.280], ["M6", 24.848, 11.440], ["M6", 24.848, 13.600], ["M6", 24.848, 15.760], ["M6", 24.848, 17.920], ["M6", 24.848, 20.080], ["M6", 24.848, 22.240], ["M6", 24.848, 24.400], ["M6", 24.848, 26.560], ["M6", 24.848, 28.720], ["M6", 24.848, 30.880], ["M6", 24.848, 33.040], ["M6", 24.848, 35.200], ["M6", 24.848, 37.360], ["M6", 24.848, 39.520], ["M6", 24.848, 41.680], ["M6", 24.848, 43.840], ["M6", 24.848, 46.000], ["M6", 24.848, 48.160], ["M6", 24.848, 50.320], ["M6", 24.848, 52.480], ["M6", 24.848, 54.640], ["M6", 24.848, 56.800], ["M6", 24.848, 58.960], ["M6", 24.848, 61.120], ["M6", 24.848, 63.280], ["M6", 24.848, 65.440], ["M6", 24.848, 67.600], ["M6", 24.848, 69.760], ["M6", 24.848, 71.920], ["M6", 24.848, 74.080], ["M6", 24.848, 76.240], ["M6", 24.848, 78.400], ["M6", 24.848, 80.560], ["M6", 24.848, 82.720], ["M6", 24.848, 84.880], ["M6", 24.848, 87.040], ["M6", 24.848, 89.200], ["M6", 24.848, 91.360], ["M6", 24.848, 93.520], ["M6", 24.848, 95.680], ["M6", 35.648, 2.800], ["M6", 35.648, 4.960], ["M6", 35.648, 7.120], ["M6", 35.648, 9.280], ["M6", 35.648, 11.440], ["M6", 35.648, 13.600], ["M6", 35.648, 15.760], ["M6", 35.648, 17.920], ["M6", 35.648, 20.080], ["M6", 35.648, 22.240], ["M6", 35.648, 24.400], ["M6", 35.648, 26.560], ["M6", 35.648, 28.720], ["M6", 35.648, 30.880], ["M6", 35.648, 33.040], ["M6", 35.648, 35.200], ["M6", 35.648, 37.360], ["M6", 35.648, 39.520], ["M6", 35.648, 41.680], ["M6", 35.648, 43.840], ["M6", 35.648, 46.000], ["M6", 35.648, 48.160], ["M6", 35.648, 50.320], ["M6", 35.648, 52.480], ["M6", 35.648, 54.640], ["M6", 35.648, 56.800], ["M6", 35.648, 58.960], ["M6", 35.648, 61.120], ["M6", 35.648, 63.280], ["M6", 35.648, 65.440], ["M6", 35.648, 67.600], ["M6", 35.648, 69.760], ["M6", 35.648, 71.920], ["M6", 35.648, 74.080], ["M6", 35.648, 76.240], ["M6", 35.648, 78.400], ["M6", 35.648, 80.560], ["M6", 35.648, 82.720], ["M6", 35.648, 84.880], ["M6", 35.648, 87.040], ["M6", 35.648, 89.200], ["M6", 35.648, 91.360], ["M6", 35.648, 93.520], ["M6", 35.648, 95.680], ["M6", 46.448, 2.800], ["M6", 46.448, 4.808], ["M6", 46.448, 93.520], ["M6", 46.448, 95.680], ["M6", 57.248, 2.800], ["M6", 57.248, 4.808], ["M6", 57.248, 93.520], ["M6", 57.248, 95.680], ["M6", 68.048, 2.800], ["M6", 68.048, 4.808], ["M6", 68.048, 93.520], ["M6", 68.048, 95.680], ["M6", 78.848, 2.800], ["M6", 78.848, 4.808], ["M6", 78.848, 93.520], ["M6", 78.848, 95.680], ["M6", 89.648, 2.800], ["M6", 89.648, 4.808], ["M6", 89.648, 93.520], ["M6", 89.648, 95.680], ["M6", 100.448, 2.800], ["M6", 100.448, 4.808], ["M6", 100.448, 93.520], ["M6", 100.448, 95.680], ["M6", 111.248, 2.800], ["M6", 111.248, 4.808], ["M6", 111.248, 93.520], ["M6", 111.248, 95.680], ["M6", 122.048, 2.800], ["M6", 122.048, 4.960], ["M6", 122.048, 7.120], ["M6", 122.048, 9.280], ["M6", 122.048, 11.440], ["M6", 122.048, 13.600], ["M6", 122.048, 15.760], ["M6", 122.048, 17.920], ["M6", 122.048, 20.080], ["M6", 122.048, 22.240], ["M6", 122.048, 24.400], ["M6", 122.048, 26.560], ["M6", 122.048, 28.720], ["M6", 122.048, 30.880], ["M6", 122.048, 33.040], ["M6", 122.048, 35.200], ["M6", 122.048, 37.360], ["M6", 122.048, 39.520], ["M6", 122.048, 41.680], ["M6", 122.048, 43.840], ["M6", 122.048, 46.000], ["M6", 122.048, 48.160], ["M6", 122.048, 50.320], ["M6", 122.048, 52.480], ["M6", 122.048, 54.640], ["M6", 122.048, 56.800], ["M6", 122.048, 58.960], ["M6", 122.048, 61.120], ["M6", 122.048, 63.280], ["M6", 122.048, 65.440], ["M6", 122.048, 67.600], ["M6", 122.048, 69.760], ["M6", 122.048, 71.920], ["M6", 122.048, 74.080], ["M6", 122.048, 76.240], ["M6", 122.048, 78.400], ["M6", 122.048, 80.560], ["M6", 122.048, 82.720], ["M6", 122.048, 84.880], ["M6", 122.048, 87.040], ["M6", 122.048, 89.200], ["M6", 122.048, 91.360], ["M6", 122.048, 93.520], ["M6", 122.048, 95.680], ["M6", 132.848, 2.800], ["M6", 132.848, 4.960], ["M6", 132.848, 7.120], ["M6", 132.848, 9.280], ["M6", 132.848, 11.440], ["M6", 132.848, 13.600], ["M6", 132.848, 15.760], ["M6", 132.848, 17.920], ["M6", 132.848, 20.080], ["M6", 132.848, 22.240], ["M6", 132.848, 24.400], ["M6", 132.848, 26.560], ["M6", 132.848, 28.720], ["M6", 132.848, 30.880], ["M6", 132.848, 33.040], ["M6", 132.848, 35.200], ["M6", 132.848, 37.360], ["M6", 132.848, 39.520], ["M6", 132.848, 41.680], ["M6", 132.848, 43.840], ["M6", 132.848, 46.000], ["M6", 132.848, 48.160], ["M6", 132.848, 50.320], ["M6", 132.848, 52.480], ["M6", 132.848, 54.640], ["M6", 132.848, 56.800], ["M6", 132.848, 58.960], ["M6", 132.848, 61.120], ["M6", 132.848, 63.280], ["M6", 132.848, 65.440], ["M6", 132.848, 67.600], ["M6", 132.848, 69.760], ["M6", 132.848, 71.920], ["M6", 132.848, 74.080], ["M6", 132.848, 76.240], ["M6", 132.848, 78.400], ["M6", 132.848, 80.560], ["M6", 132.848, 82.720], ["M6", 132.848, 84.880], ["M6", 132.848, 87.040], ["M6", 132.848, 89.200], ["M6", 132.848, 91.360], ["M6", 132.848, 93.520], ["M6", 132.848, 95.680], ["M6", 143.648, 2.800], ["M6", 143.648, 4.960], ["M6", 143.648, 7.120], ["M6", 143.648, 9.280], ["M6", 143.648, 11.440], ["M6", 143.648, 13.600], ["M6", 143.648, 15.760], ["M6", 143.648, 17.920], ["M6", 143.648, 20.080], ["M6", 143.648, 22.240], ["M6", 143.648, 24.400], ["M6", 143.648, 26.560], ["M6", 143.648, 28.720], ["M6", 143.648, 30.880], ["M6", 143.648, 33.040], ["M6", 143.648, 35.200], ["M6", 143.648, 37.360], ["M6", 143.648, 39.520], ["M6", 143.648, 41.680], ["M6", 143.648, 43.840], ["M6", 143.648, 46.000], ["M6", 143.648, 48.160], ["M6", 143.648, 50.320], ["M6", 143.648, 52.480], ["M6", 143.648, 54.640], ["M6", 143.648, 56.800], ["M6", 143.648, 58.960], ["M6", 143.648, 61.120], ["M6", 143.648, 63.280], ["M6", 143.648, 65.440], ["M6", 143.648, 67.600], ["M6", 143.648, 69.760], ["M6", 143.648, 71.920], ["M6", 143.648, 74.080], ["M6", 143.648, 76.240], ["M6", 143.648, 78.400], ["M6", 143.648, 80.560], ["M6", 143.648, 82.720], ["M6", 143.648, 84.880], ["M6", 143.648, 87.040], ["M6", 143.648, 89.200], ["M6", 143.648, 91.360], ["M6", 143.648, 93.520], ["M6", 143.648, 95.680], ["M6", 154.448, 2.800], ["M6", 154.448, 4.960], ["M6", 154.448, 7.120], ["M6", 154.448, 9.280], ["M6", 154.448, 11.440], ["M6", 154.448, 13.600], ["M6", 154.448, 15.760], ["M6", 154.448, 17.920], ["M6", 154.448, 20.080], ["M6", 154.448, 22.240], ["M6", 154.448, 24.400], ["M6", 154.448, 26.560], ["M6", 154.448, 28.720], ["M6", 154.448, 30.880], ["M6", 154.448, 33.040], ["M6", 154.448, 35.200], ["M6", 154.448, 37.360], ["M6", 154.448, 39.520], ["M6", 154.448, 41.680], ["M6", 154.448, 43.840], ["M6", 154.448, 46.000], ["M6", 154.448, 48.160], ["M6", 154.448, 50.320], ["M6", 154.448, 52.480], ["M6", 154.448, 54.640], ["M6", 154.448, 56.800], ["M6", 154.448, 58.960], ["M6", 154.448, 61.120], ["M6", 154.448, 63.280], ["M6", 154.448, 65.440], ["M6", 154.448, 67.600], ["M6", 154.448, 69.760], ["M6", 154.448, 71.920], ["M6", 154.448, 74.080], ["M6", 154.448, 76.240], ["M6", 154.448, 78.400], ["M6", 154.448, 80.560], ["M6", 154.448, 82.720], ["M6", 154.448, 84.880], ["M6", 154.448, 87.040], ["M6", 154.448, 89.200], ["M6", 154.448, 91.360], ["M6", 154.448, 93.520], ["M6", 154.448, 95.680]]
sources.VSS = [["M6", 2.160, 2.160], ["M6", 2.160, 4.320], ["M6", 2.160, 6.480], ["M6", 2.160, 8.640], ["M6", 2.160, 10.800], ["M6", 2.160, 12.960], ["M6", 2.160, 15.120], ["M6", 2.160, 17.280], ["M6", 2.160, 19.440], ["M6", 2.160, 21.600], ["M6", 2.160, 23.760], ["M6", 2.160, 25.920], ["M6", 2.160, 28.080], ["M6", 2.160, 30.240], ["M6", 2.160, 32.400], ["M6", 2.160, 34.560], ["M6", 2.160, 36.720], ["M6", 2.160, 38.880], ["M6", 2.160, 41.040], ["M6", 2.160, 43.200], ["M6", 2.160, 45.360], ["M6", 2.160, 47.520], ["M6", 2.160, 49.680], ["M6", 2.160, 51.840], ["M6", 2.160, 54.000], ["M6", 2.160, 56.160], ["M6", 2.160, 58.320], ["M6", 2.160, 60.480], ["M6", 2.160, 62.640], ["M6", 2.160, 64.800], ["M6", 2.160, 66.960], ["M6", 2.160, 69.120], ["M6", 2.160, 71.280], ["M6", 2.160, 73.440], ["M6", 2.160, 75.600], ["M6", 2.160, 77.760], ["M6", 2.160, 79.920], ["M6", 2.160, 82.080], ["M6", 2.160, 84.240], ["M6", 2.160, 86.400], ["M6", 2.160, 88.560], ["M6", 2.160, 90.720], ["M6", 2.160, 92.880], ["M6", 2.160, 95.040], ["M6", 12.960, 2.160], ["M6", 12.960, 4.320], ["M6", 12.960, 6.480], ["M6", 12.960, 8.640], ["M6", 12.960, 10.800], ["M6", 12.960, 12.960], ["M6", 12.960, 15.120], ["M6", 12.960, 17.280], ["M6", 12.960, 19.440], ["M6", 12.960, 21.600], ["M6", 12.960, 23.760], ["M6", 12.960, 25.920], ["M6", 12.960, 28.080], ["M6", 12.960, 30.240], ["M6", 12.960, 32.400], ["M6", 12.960, 34.560], ["M6", 12.960, 36.720], ["M6", 12.960, 38.880], ["M6", 12.960, 41.040], ["M6", 12.960, 43.200], ["M6", 12.960, 45.360], ["M6", 12.960, 47.520], ["M6", 12.960, 49.680], ["M6", 12.960, 51.840], ["M6", 12.960, 54.000], ["M6", 12.960, 56.160], ["M6", 12.960, 58.320], ["M6", 12.960, 60.480], ["M6", 12.960, 62.640], ["M6", 12.960, 64.800], ["M6", 12.960, 66.960], ["M6", 12.960, 69.120], ["M6", 12.960, 71.280], ["M6", 12.960, 73.440], ["M6", 12.960, 75.600], ["M6", 12.960, 77.760], ["M6", 12.960, 79.920], ["M6", 12.960, 82.080], ["M6", 12.960, 84.240], ["M6", 12.960, 86.400], ["M6", 12.960, 88.560], ["M6", 12.960, 90.720], ["M6", 12.960, 92.880], ["M6", 12.960, 95.040], ["M6", 23.760, 2.160], ["M6", 23.760, 4.320], ["M6", 23.760, 6.480], ["M6", 23.760, 8.640], ["M6", 23.760, 10.800], ["M6", 23.760, 12.960], ["M6", 23.760, 15.120], ["M6", 23.760, 17.280], ["M6", 23.760, 19.440], ["M6", 23.760, 21.600], ["M6", 23.760, 23.760], ["M6", 23.760, 25.920], ["M6", 23.760, 28.080], ["M6", 23.760, 30.240], ["M6", 23.760, 32.400], ["M6", 23.760, 34.560], ["M6", 23.760, 36.720], ["M6", 23.760, 38.880], ["M6", 23.760, 41.040], ["M6", 23.760, 43.200], ["M6", 23.760, 45.360], ["M6", 23.760, 47.520], ["M6", 23.760, 49.680], ["M6", 23.760, 51.840], ["M6", 23.760, 54.000], ["M6", 23.760, 56.160], ["M6", 23.760, 58.320], ["M6", 23.760, 60.480], ["M6", 23.760, 62.640], ["M6", 23.760, 64.800], ["M6", 23.760, 66.960], ["M6", 23.760, 69.120], ["M6", 23.760, 71.280], ["M6", 23.760, 73.440], ["M6", 23.760, 75.600], ["M6", 23.760, 77.760], ["M6", 23.760, 79.920], ["M6", 23.760, 82.080], ["M6", 23.760, 84.240], ["M6", 23.760, 86.400], ["M6", 23.760, 88.560], ["M6", 23.760, 90.720], ["M6", 23.760, 92.880], ["M6", 23.760, 95.040], ["M6", 34.560, 2.160], ["M6", 34.560, 4.320], ["M6", 34.560, 6.480], ["M6", 34.560, 8.640], ["M6", 34.560, 10.800], ["M6", 34.560, 12.960], ["M6", 34.560, 15.120], ["M6", 34.560, 17.280], ["M6", 34.560, 19.440], ["M6", 34.560, 21.600], ["M6", 34.560, 23.760], ["M6", 34.560, 25.920], ["M6", 34.560, 28.080], ["M6", 34.560, 30.240], ["M6", 34.560, 32.400], ["M6", 34.560, 34.560], ["M6", 34.560, 36.720], ["M6", 34.560, 38.880], ["M6", 34.560, 41.040], ["M6", 34.560, 43.200], ["M6", 34.560, 45.360], ["M6", 34.560, 47.520], ["M6", 34.560, 49.680], ["M6", 34.560, 51.840], ["M6", 34.560, 54.000], ["M6", 34.560, 56.160], ["M6", 34.560, 58.320], ["M6", 34.560, 60.480], ["M6", 34.560, 62.640], ["M6", 34.560, 64.800], ["M6", 34.560, 66.960], ["M6", 34.560, 69.120], ["M6", 34.560, 71.280], ["M6", 34.560, 73.440], ["M6", 34.560, 75.600], ["M6", 34.560, 77.760], ["M6", 34.560, 79.920], ["M6", 34.560, 82.080], ["M6", 34.560, 84.240], ["M6", 34.560, 86.400], ["M6", 34.560, 88.560], ["M6", 34.560, 90.720], ["M6", 34.560, 92.880], ["M6", 34.560, 95.040], ["M6", 45.360, 2.160], ["M6", 45.360, 4.320], ["M6", 45.360, 92.880], ["M6", 45.360, 95.040], ["M6", 56.160, 2.160], ["M6", 56.160, 4.320], ["M6", 56.160, 92.880], ["M6", 56.160, 95.040], ["M6", 66.960, 2.160], ["M6", 66.960, 4.320], ["M6", 66.960, 92.880], ["M6", 66.960, 95.040], ["M6", 77.760, 2.160], ["M6", 77.760, 4.320], ["M6", 77.760, 92.880], ["M6", 77.760, 95.040], ["M6", 88.560, 2.160], ["M6", 88.560, 4.320], ["M6", 88.560, 92.880], ["M6", 88.560, 95.040], ["M6", 99.360, 2.160], ["M6", 99.360, 4.320], ["M6", 99.360, 92.880], ["M6", 99.360, 95.040], ["M6", 110.160, 2.160], ["M6", 110.160, 4.320], ["M6", 110.160, 92.880], ["M6", 110.160, 95.040], ["M6", 120.960, 2.160], ["M6", 120.960, 4.320], ["M6", 120.960, 6.480], ["M6", 120.960, 8.640], ["M6", 120.960, 10.800], ["M6", 120.960, 12.960], ["M6", 120.960, 15.120], ["M6", 120.960, 17.280], ["M6", 120.960, 19.440], ["M6", 120.960, 21.600], ["M6", 120.960, 23.760], ["M6", 120.960, 25.920], ["M6", 120.960, 28.080], ["M6", 120.960, 30.240], ["M6", 120.960, 32.400], ["M6", 120.960, 34.560], ["M6", 120.960, 36.720], ["M6", 120.960, 38.880], ["M6", 120.960, 41.040], ["M6", 120.960, 43.200], ["M6", 120.960, 45.360], ["M6", 120.960, 47.520], ["M6", 120.960, 49.680], ["M6", 120.960, 51.840], ["M6", 120.960, 54.000], ["M6", 120.960, 56.160], ["M6", 120.960, 58.320], ["M6", 120.960, 60.480], ["M6", 120.960, 62.640], ["M6", 120.960, 64.800], ["M6", 120.960, 66.960], ["M6", 120.960, 69.120], ["M6", 120.960, 71.280], ["M6", 120.960, 73.440], ["M6", 120.960, 75.600], ["M6", 120.960, 77.760], ["M6", 120.960, 79.920], ["M6", 120.960, 82.080], ["M6", 120.960, 84.240], ["M6", 120.960, 86.400], ["M6", 120.960, 88.560], ["M6", 120.960, 90.720], ["M6", 120.960, 92.880], ["M6", 120.960, 95.040], ["M6", 131.760, 2.160], ["M6", 131.760, 4.320], ["M6", 131.760, 6.480], ["M6", 131.760, 8.640], ["M6", 131.760, 10.800], ["M6", 131.760, 12.960], ["M6", 131.760, 15.120], ["M6", 131.760, 17.280], ["M6", 131.760, 19.440], ["M6", 131.760, 21.600], ["M6", 131.760, 23.760], ["M6", 131.760, 25.920], ["M6", 131.760, 28.080], ["M6", 131.760, 30.240], ["M6", 131.760, 32.400], ["M6", 131.760, 34.560], ["M6", 131.760, 36.720], ["M6", 131.760, 38.880], ["M6", 131.760, 41.040], ["M6", 131.760, 43.200], ["M6", 131.760, 45.360], ["M6", 131.760, 47.520], ["M6", 131.760, 49.680], ["M6", 131.760, 51.840], ["M6", 131.760, 54.000], ["M6", 131.760, 56.160], ["M6", 131.760, 58.320], ["M6", 131.760, 60.480], ["M6", 131.760, 62.640], ["M6", 131.760, 64.800], ["M6", 131.760, 66.960], ["M6", 131.760, 69.120], ["M6", 131.760, 71.280], ["M6", 131.760, 73.440], ["M6", 131.760, 75.600], ["M6", 131.760, 77.760], ["M6", 131.760, 79.920], ["M6", 131.760, 82.080], ["M6", 131.760, 84.240], ["M6", 131.760, 86.400], ["M6", 131.760, 88.560], ["M6", 131.760, 90.720], ["M6", 131.760, 92.880], ["M6", 131.760, 95.040], ["M6", 142.560, 2.160], ["M6", 142.560, 4.320], ["M6", 142.560, 6.480], ["M6", 142.560, 8.640], ["M6", 142.560, 10.800], ["M6", 142.560, 12.960], ["M6", 142.560, 15.120], ["M6", 142.560, 17.280], ["M6", 142.560, 19.440], ["M6", 142.560, 21.600], ["M6", 142.560, 23.760], ["M6", 142.560, 25.920], ["M6", 142.560, 28.080], ["M6", 142.560, 30.240], ["M6", 142.560, 32.400], ["M6", 142.560, 34.560], ["M6", 142.560, 36.720], ["M6", 142.560, 38.880], ["M6", 142.560, 41.040], ["M6", 142.560, 43.200], ["M6", 142.560, 45.360], ["M6", 142.560, 47.520], ["M6", 142.560, 49.680], ["M6", 142.560, 51.840], ["M6", 142.560, 54.000], ["M6", 142.560, 56.160], ["M6", 142.560, 58.320], ["M6", 142.560, 60.480], ["M6", 142.560, 62.640], ["M6", 142.560, 64.800], ["M6", 142.560, 66.960], ["M6", 142.560, 69.120], ["M6", 142.560, 71.280], ["M6", 142.560, 73.440], ["M6", 142.560, 75.600], ["M6", 142.560, 77.760], ["M6", 142.560, 79.920], ["M6", 142.560, 82.080], ["M6", 142.560, 84.240], ["M6", 142.560, 86.400], ["M6", 142.560, 88.560], ["M6", 142.560, 90.720], ["M6", 142.560, 92.880], ["M6", 142.560, 95.040], ["M6", 153.360, 2.160], ["M6", 153.360, 4.320], ["M6", 153.360, 6.480], ["M6", 153.360, 8.640], ["M6", 153.360, 10.800], ["M6", 153.360, 12.960], ["M6", 153.360, 15.120], ["M6", 153.360, 17.280], ["M6", 153.360, 19.440], ["M6", 153.360, 21.600], ["M6", 153.360, 23.760], ["M6", 153.360, 25.920], ["M6", 153.360, 28.080], ["M6", 153.360, 30.240], ["M6", 153.360, 32.400], ["M6", 153.360, 34.560], ["M6", 153.360, 36.720], ["M6", 153.360, 38.880], ["M6", 153.360, 41.040], ["M6", 153.360, 43.200], ["M6", 153.360, 45.360], ["M6", 153.360, 47.520], ["M6", 153.360, 49.680], ["M6", 153.360, 51.840], ["M6", 153.360, 54.000], ["M6", 153.360, 56.160], ["M6", 153.360, 58.320], ["M6", 153.360, 60.480], ["M6", 153.360, 62.640], ["M6", 153.360, 64.800], ["M6", 153.360, 66.960], ["M6", 153.360, 69.120], ["M6", 153.360, 71.280], ["M6", 153.360, 73.440], ["M6", 153.360, 75.600], ["M6", 153.360, 77.760], ["M6", 153.360, 79.920], ["M6", 153.360, 82.080], ["M6", 153.360, 84.240], ["M6", 153.360, 86.400], ["M6", 153.360, 88.560], ["M6", 153.360, 90.720], ["M6", 153.360, 92.880], ["M6", 153.360, 95.040]]
