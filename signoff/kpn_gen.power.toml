# Written by flow/pnr/feed_points.py, rerun it instead of editing
# kpn_gen as u_gen0: build/kpn_top/pdn.odb over build/kpn_gen/final.odb

[power]
sources.VDD = [["M6", 3.224, 2.800], ["M6", 3.224, 4.960], ["M6", 3.224, 7.120], ["M6", 3.224, 9.280], ["M6", 3.224, 11.440], ["M6", 3.224, 13.600], ["M6", 3.224, 15.760], ["M6", 3.224, 17.920], ["M6", 3.224, 20.080], ["M6", 3.224, 22.240], ["M6", 3.224, 24.400], ["M6", 3.224, 26.560], ["M6", 3.224, 28.720], ["M6", 3.224, 30.880], ["M6", 3.224, 33.040], ["M6", 3.224, 35.200], ["M6", 3.224, 37.360], ["M6", 3.224, 39.520], ["M6", 3.224, 41.680], ["M6", 3.224, 43.840], ["M6", 3.224, 46.000], ["M6", 3.224, 48.160], ["M6", 3.224, 50.320], ["M6", 3.224, 52.480], ["M6", 3.224, 54.640], ["M6", 3.224, 56.800], ["M6", 3.224, 58.960], ["M6", 3.224, 61.120], ["M6", 3.224, 63.280], ["M6", 3.224, 65.440], ["M6", 3.224, 67.600], ["M6", 3.224, 69.760], ["M6", 3.224, 71.920], ["M6", 3.224, 74.080], ["M6", 3.224, 76.240], ["M6", 3.224, 78.400], ["M6", 3.224, 80.560], ["M6", 3.224, 82.720], ["M6", 3.224, 84.880], ["M6", 3.224, 87.040], ["M6", 3.224, 89.200], ["M6", 3.224, 91.360], ["M6", 3.224, 93.520], ["M6", 3.224, 95.680], ["M6", 8.624, 2.800], ["M6", 8.624, 4.960], ["M6", 8.624, 7.120], ["M6", 8.624, 9.280], ["M6", 8.624, 11.440], ["M6", 8.624, 13.600], ["M6", 8.624, 15.760], ["M6", 8.624, 17.920], ["M6", 8.624, 20.080], ["M6", 8.624, 22.240], ["M6", 8.624, 24.400], ["M6", 8.624, 26.560], ["M6", 8.624, 28.720], ["M6", 8.624, 30.880], ["M6", 8.624, 33.040], ["M6", 8.624, 35.200], ["M6", 8.624, 37.360], ["M6", 8.624, 39.520], ["M6", 8.624, 41.680], ["M6", 8.624, 43.840], ["M6", 8.624, 46.000], ["M6", 8.624, 48.160], ["M6", 8.624, 50.320], ["M6", 8.624, 52.480], ["M6", 8.624, 54.640], ["M6", 8.624, 56.800], ["M6", 8.624, 58.960], ["M6", 8.624, 61.120], ["M6", 8.624, 63.280], ["M6", 8.624, 65.440], ["M6", 8.624, 67.600], ["M6", 8.624, 69.760], ["M6", 8.624, 71.920], ["M6", 8.624, 74.080], ["M6", 8.624, 76.240], ["M6", 8.624, 78.400], ["M6", 8.624, 80.560], ["M6", 8.624, 82.720], ["M6", 8.624, 84.880], ["M6", 8.624, 87.040], ["M6", 8.624, 89.200], ["M6", 8.624, 91.360], ["M6", 8.624, 93.520], ["M6", 8.624, 95.680], ["M6", 14.024, 2.800], ["M6", 14.024, 4.960], ["M6", 14.024, 7.120], ["M6", 14.024, 9.280], ["M6", 14.024, 11.440], ["M6", 14.024, 13.600], ["M6", 14.024, 15.760], ["M6", 14.024, 17.920], ["M6", 14.024, 20.080], ["M6", 14.024, 22.240], ["M6", 14.024, 24.400], ["M6", 14.024, 26.560], ["M6", 14.024, 28.720], ["M6", 14.024, 30.880], ["M6", 14.024, 33.040], ["M6", 14.024, 35.200], ["M6", 14.024, 37.360], ["M6", 14.024, 39.520], ["M6", 14.024, 41.680], ["M6", 14.024, 43.840], ["M6", 14.024, 46.000], ["M6", 14.024, 48.160], ["M6", 14.024, 50.320], ["M6", 14.024, 52.480], ["M6", 14.024, 54.640], ["M6", 14.024, 56.800], ["M6", 14.024, 58.960], ["M6", 14.024, 61.120], ["M6", 14.024, 63.280], ["M6", 14.024, 65.440], ["M6", 14.024, 67.600], ["M6", 14.024, 69.760], ["M6", 14.024, 71.920], ["M6", 14.024, 74.080], ["M6", 14.024, 76.240], ["M6", 14.024, 78.400], ["M6", 14.024, 80.560], ["M6", 14.024, 82.720], ["M6", 14.024, 84.880], ["M6", 14.024, 87.040], ["M6", 14.024, 89.200], ["M6", 14.024, 91.360], ["M6", 14.024, 93.520], ["M6", 14.024, 95.680], ["M6", 19.424, 2.800], ["M6", 19.424, 4.960], ["M6", 19.424, 7.120], ["M6", 19.424, 9.280], ["M6", 19.424, 11.440], ["M6", 19.424, 13.600], ["M6", 19.424, 15.760], ["M6", 19.424, 17.920], ["M6", 19.424, 20.080], ["M6", 19.424, 22.240], ["M6", 19.424, 24.400], ["M6", 19.424, 26.560], ["M6", 19.424, 28.720], ["M6", 19.424, 30.880], ["M6", 19.424, 33.040], ["M6", 19.424, 35.200], ["M6", 19.424, 37.360], ["M6", 19.424, 39.520], ["M6", 19.424, 41.680], ["M6", 19.424, 43.840], ["M6", 19.424, 46.000], ["M6", 19.424, 48.160], ["M6", 19.424, 50.320], ["M6", 19.424, 52.480], ["M6", 19.424, 54.640], ["M6", 19.424, 56.800], ["M6", 19.424, 58.960], ["M6", 19.424, 61.120], ["M6", 19.424, 63.280], ["M6", 19.424, 65.440], ["M6", 19.424, 67.600], ["M6", 19.424, 69.760], ["M6", 19.424, 71.920], ["M6", 19.424, 74.080], ["M6", 19.424, 76.240], ["M6", 19.424, 78.400], ["M6", 19.424, 80.560], ["M6", 19.424, 82.720], ["M6", 19.424, 84.880], ["M6", 19.424, 87.040], ["M6", 19.424, 89.200], ["M6", 19.424, 91.360], ["M6", 19.424, 93.520], ["M6", 19.424, 95.680], ["M6", 24.824, 2.800], ["M6", 24.824, 4.960], ["M6", 24.824, 7.120], ["M6", 24.824, 9.280], ["M6", 24.824, 11.440], ["M6", 24.824, 13.600], ["M6", 24.824, 15.760], ["M6", 24.824, 17.920], ["M6", 24.824, 20.080], ["M6", 24.824, 22.240], ["M6", 24.824, 24.400], ["M6", 24.824, 26.560], ["M6", 24.824, 28.720], ["M6", 24.824, 30.880], ["M6", 24.824, 33.040], ["M6", 24.824, 35.200], ["M6", 24.824, 37.360], ["M6", 24.824, 39.520], ["M6", 24.824, 41.680], ["M6", 24.824, 43.840], ["M6", 24.824, 46.000], ["M6", 24.824, 48.160], ["M6", 24.824, 50.320], ["M6", 24.824, 52.480], ["M6", 24.824, 54.640], ["M6", 24.824, 56.800], ["M6", 24.824, 58.960], ["M6", 24.824, 61.120], ["M6", 24.824, 63.280], ["M6", 24.824, 65.440], ["M6", 24.824, 67.600], ["M6", 24.824, 69.760], ["M6", 24.824, 71.920], ["M6", 24.824, 74.080], ["M6", 24.824, 76.240], ["M6", 24.824, 78.400], ["M6", 24.824, 80.560], ["M6", 24.824, 82.720], ["M6", 24.824, 84.880], ["M6", 24.824, 87.040], ["M6", 24.824, 89.200], ["M6", 24.824, 91.360], ["M6", 24.824, 93.520], ["M6", 24.824, 95.680], ["M6", 30.224, 2.800], ["M6", 30.224, 4.960], ["M6", 30.224, 7.120], ["M6", 30.224, 9.280], ["M6", 30.224, 11.440], ["M6", 30.224, 13.600], ["M6", 30.224, 15.760], ["M6", 30.224, 17.920], ["M6", 30.224, 20.080], ["M6", 30.224, 22.240], ["M6", 30.224, 24.400], ["M6", 30.224, 26.560], ["M6", 30.224, 28.720], ["M6", 30.224, 30.880], ["M6", 30.224, 33.040], ["M6", 30.224, 35.200], ["M6", 30.224, 37.360], ["M6", 30.224, 39.520], ["M6", 30.224, 41.680], ["M6", 30.224, 43.840], ["M6", 30.224, 46.000], ["M6", 30.224, 48.160], ["M6", 30.224, 50.320], ["M6", 30.224, 52.480], ["M6", 30.224, 54.640], ["M6", 30.224, 56.800], ["M6", 30.224, 58.960], ["M6", 30.224, 61.120], ["M6", 30.224, 63.280], ["M6", 30.224, 65.440], ["M6", 30.224, 67.600], ["M6", 30.224, 69.760], ["M6", 30.224, 71.920], ["M6", 30.224, 74.080], ["M6", 30.224, 76.240], ["M6", 30.224, 78.400], ["M6", 30.224, 80.560], ["M6", 30.224, 82.720], ["M6", 30.224, 84.880], ["M6", 30.224, 87.040], ["M6", 30.224, 89.200], ["M6", 30.224, 91.360], ["M6", 30.224, 93.520], ["M6", 30.224, 95.680], ["M6", 35.624, 2.800], ["M6", 35.624, 4.960], ["M6", 35.624, 7.120], ["M6", 35.624, 9.280], ["M6", 35.624, 11.440], ["M6", 35.624, 13.600], ["M6", 35.624, 15.760], ["M6", 35.624, 17.920], ["M6", 35.624, 20.080], ["M6", 35.624, 22.240], ["M6", 35.624, 24.400], ["M6", 35.624, 26.560], ["M6", 35.624, 28.720], ["M6", 35.624, 30.880], ["M6", 35.624, 33.040], ["M6", 35.624, 35.200], ["M6", 35.624, 37.360], ["M6", 35.624, 39.520], ["M6", 35.624, 41.680], ["M6", 35.624, 43.840], ["M6", 35.624, 46.000], ["M6", 35.624, 48.160], ["M6", 35.624, 50.320], ["M6", 35.624, 52.480], ["M6", 35.624, 54.640], ["M6", 35.624, 56.800], ["M6", 35.624, 58.960], ["M6", 35.624, 61.120], ["M6", 35.624, 63.280], ["M6", 35.624, 65.440], ["M6", 35.624, 67.600], ["M6", 35.624, 69.760], ["M6", 35.624, 71.920], ["M6", 35.624, 74.080], ["M6", 35.624, 76.240], ["M6", 35.624, 78.400], ["M6", 35.624, 80.560], ["M6", 35.624, 82.720], ["M6", 35.624, 84.880], ["M6", 35.624, 87.040], ["M6", 35.624, 89.200], ["M6", 35.624, 91.360], ["M6", 35.624, 93.520], ["M6", 35.624, 95.680], ["M6", 41.024, 2.800], ["M6", 41.024, 4.808], ["M6", 41.024, 93.520], ["M6", 41.024, 95.680], ["M6", 46.424, 2.800], ["M6", 46.424, 4.808], ["M6", 46.424, 93.520], ["M6", 46.424, 95.680], ["M6", 51.824, 2.800], ["M6", 51.824, 4.808], ["M6", 51.824, 93.520], ["M6", 51.824, 95.680], ["M6", 57.224, 2.800], ["M6", 57.224, 4.808], ["M6", 57.224, 93.520], ["M6", 57.224, 95.680], ["M6", 62.624, 2.800], ["M6", 62.624, 4.808], ["M6", 62.624, 93.520], ["M6", 62.624, 95.680], ["M6", 68.024, 2.800], ["M6", 68.024, 4.808], ["M6", 68.024, 93.520], ["M6", 68.024, 95.680], ["M6", 73.424, 2.800], ["M6", 73.424, 4.808], ["M6", 73.424, 93.520], ["M6", 73.424, 95.680], ["M6", 78.824, 2.800], ["M6", 78.824, 4.808], ["M6", 78.824, 93.520], ["M6", 78.824, 95.680], ["M6", 84.224, 2.800], ["M6", 84.224, 4.808], ["M6", 84.224, 93.520], ["M6", 84.224, 95.680], ["M6", 89.624, 2.800], ["M6", 89.624, 4.808], ["M6", 89.624, 93.520], ["M6", 89.624, 95.680], ["M6", 95.024, 2.800], ["M6", 95.024, 4.808], ["M6", 95.024, 93.520], ["M6", 95.024, 95.680], ["M6", 100.424, 2.800], ["M6", 100.424, 4.808], ["M6", 100.424, 93.520], ["M6", 100.424, 95.680], ["M6", 105.824, 2.800], ["M6", 105.824, 4.808], ["M6", 105.824, 93.520], ["M6", 105.824, 95.680], ["M6", 111.224, 2.800], ["M6", 111.224, 4.808], ["M6", 111.224, 93.520], ["M6", 111.224, 95.680], ["M6", 116.624, 2.800], ["M6", 116.624, 4.808], ["M6", 116.624, 93.520], ["M6", 116.624, 95.680], ["M6", 122.024, 2.800], ["M6", 122.024, 4.960], ["M6", 122.024, 7.120], ["M6", 122.024, 9.280], ["M6", 122.024, 11.440], ["M6", 122.024, 13.600], ["M6", 122.024, 15.760], ["M6", 122.024, 17.920], ["M6", 122.024, 20.080], ["M6", 122.024, 22.240], ["M6", 122.024, 24.400], ["M6", 122.024, 26.560], ["M6", 122.024, 28.720], ["M6", 122.024, 30.880], ["M6", 122.024, 33.040], ["M6", 122.024, 35.200], ["M6", 122.024, 37.360], ["M6", 122.024, 39.520], ["M6", 122.024, 41.680], ["M6", 122.024, 43.840], ["M6", 122.024, 46.000], ["M6", 122.024, 48.160], ["M6", 122.024, 50.320], ["M6", 122.024, 52.480], ["M6", 122.024, 54.640], ["M6", 122.024, 56.800], ["M6", 122.024, 58.960], ["M6", 122.024, 61.120], ["M6", 122.024, 63.280], ["M6", 122.024, 65.440], ["M6", 122.024, 67.600], ["M6", 122.024, 69.760], ["M6", 122.024, 71.920], ["M6", 122.024, 74.080], ["M6", 122.024, 76.240], ["M6", 122.024, 78.400], ["M6", 122.024, 80.560], ["M6", 122.024, 82.720], ["M6", 122.024, 84.880], ["M6", 122.024, 87.040], ["M6", 122.024, 89.200], ["M6", 122.024, 91.360], ["M6", 122.024, 93.520], ["M6", 122.024, 95.680], ["M6", 127.424, 2.800], ["M6", 127.424, 4.960], ["M6", 127.424, 7.120], ["M6", 127.424, 9.280], ["M6", 127.424, 11.440], ["M6", 127.424, 13.600], ["M6", 127.424, 15.760], ["M6", 127.424, 17.920], ["M6", 127.424, 20.080], ["M6", 127.424, 22.240], ["M6", 127.424, 24.400], ["M6", 127.424, 26.560], ["M6", 127.424, 28.720], ["M6", 127.424, 30.880], ["M6", 127.424, 33.040], ["M6", 127.424, 35.200], ["M6", 127.424, 37.360], ["M6", 127.424, 39.520], ["M6", 127.424, 41.680], ["M6", 127.424, 43.840], ["M6", 127.424, 46.000], ["M6", 127.424, 48.160], ["M6", 127.424, 50.320], ["M6", 127.424, 52.480], ["M6", 127.424, 54.640], ["M6", 127.424, 56.800], ["M6", 127.424, 58.960], ["M6", 127.424, 61.120], ["M6", 127.424, 63.280], ["M6", 127.424, 65.440], ["M6", 127.424, 67.600], ["M6", 127.424, 69.760], ["M6", 127.424, 71.920], ["M6", 127.424, 74.080], ["M6", 127.424, 76.240], ["M6", 127.424, 78.400], ["M6", 127.424, 80.560], ["M6", 127.424, 82.720], ["M6", 127.424, 84.880], ["M6", 127.424, 87.040], ["M6", 127.424, 89.200], ["M6", 127.424, 91.360], ["M6", 127.424, 93.520], ["M6", 127.424, 95.680], ["M6", 132.824, 2.800], ["M6", 132.824, 4.960], ["M6", 132.824, 7.120], ["M6", 132.824, 9.280], ["M6", 132.824, 11.440], ["M6", 132.824, 13.600], ["M6", 132.824, 15.760], ["M6", 132.824, 17.920], ["M6", 132.824, 20.080], ["M6", 132.824, 22.240], ["M6", 132.824, 24.400], ["M6", 132.824, 26.560], ["M6", 132.824, 28.720], ["M6", 132.824, 30.880], ["M6", 132.824, 33.040], ["M6", 132.824, 35.200], ["M6", 132.824, 37.360], ["M6", 132.824, 39.520], ["M6", 132.824, 41.680], ["M6", 132.824, 43.840], ["M6", 132.824, 46.000], ["M6", 132.824, 48.160], ["M6", 132.824, 50.320], ["M6", 132.824, 52.480], ["M6", 132.824, 54.640], ["M6", 132.824, 56.800], ["M6", 132.824, 58.960], ["M6", 132.824, 61.120], ["M6", 132.824, 63.280], ["M6", 132.824, 65.440], ["M6", 132.824, 67.600], ["M6", 132.824, 69.760], ["M6", 132.824, 71.920], ["M6", 132.824, 74.080], ["M6", 132.824, 76.240], ["M6", 132.824, 78.400], ["M6", 132.824, 80.560], ["M6", 132.824, 82.720], ["M6", 132.824, 84.880], ["M6", 132.824, 87.040], ["M6", 132.824, 89.200], ["M6", 132.824, 91.360], ["M6", 132.824, 93.520], ["M6", 132.824, 95.680], ["M6", 138.224, 2.800], ["M6", 138.224, 4.960], ["M6", 138.224, 7.120], ["M6", 138.224, 9.280], ["M6", 138.224, 11.440], ["M6", 138.224, 13.600], ["M6", 138.224, 15.760], ["M6", 138.224, 17.920], ["M6", 138.224, 20.080], ["M6", 138.224, 22.240], ["M6", 138.224, 24.400], ["M6", 138.224, 26.560], ["M6", 138.224, 28.720], ["M6", 138.224, 30.880], ["M6", 138.224, 33.040], ["M6", 138.224, 35.200], ["M6", 138.224, 37.360], ["M6", 138.224, 39.520], ["M6", 138.224, 41.680], ["M6", 138.224, 43.840], ["M6", 138.224, 46.000], ["M6", 138.224, 48.160], ["M6", 138.224, 50.320], ["M6", 138.224, 52.480], ["M6", 138.224, 54.640], ["M6", 138.224, 56.800], ["M6", 138.224, 58.960], ["M6", 138.224, 61.120], ["M6", 138.224, 63.280], ["M6", 138.224, 65.440], ["M6", 138.224, 67.600], ["M6", 138.224, 69.760], ["M6", 138.224, 71.920], ["M6", 138.224, 74.080], ["M6", 138.224, 76.240], ["M6", 138.224, 78.400], ["M6", 138.224, 80.560], ["M6", 138.224, 82.720], ["M6", 138.224, 84.880], ["M6", 138.224, 87.040], ["M6", 138.224, 89.200], ["M6", 138.224, 91.360], ["M6", 138.224, 93.520], ["M6", 138.224, 95.680], ["M6", 143.624, 2.800], ["M6", 143.624, 4.960], ["M6", 143.624, 7.120], ["M6", 143.624, 9.280], ["M6", 143.624, 11.440], ["M6", 143.624, 13.600], ["M6", 143.624, 15.760], ["M6", 143.624, 17.920], ["M6", 143.624, 20.080], ["M6", 143.624, 22.240], ["M6", 143.624, 24.400], ["M6", 143.624, 26.560], ["M6", 143.624, 28.720], ["M6", 143.624, 30.880], ["M6", 143.624, 33.040], ["M6", 143.624, 35.200], ["M6", 143.624, 37.360], ["M6", 143.624, 39.520], ["M6", 143.624, 41.680], ["M6", 143.624, 43.840], ["M6", 143.624, 46.000], ["M6", 143.624, 48.160], ["M6", 143.624, 50.320], ["M6", 143.624, 52.480], ["M6", 143.624, 54.640], ["M6", 143.624, 56.800], ["M6", 143.624, 58.960], ["M6", 143.624, 61.120], ["M6", 143.624, 63.280], ["M6", 143.624, 65.440], ["M6", 143.624, 67.600], ["M6", 143.624, 69.760], ["M6", 143.624, 71.920], ["M6", 143.624, 74.080], ["M6", 143.624, 76.240], ["M6", 143.624, 78.400], ["M6", 143.624, 80.560], ["M6", 143.624, 82.720], ["M6", 143.624, 84.880], ["M6", 143.624, 87.040], ["M6", 143.624, 89.200], ["M6", 143.624, 91.360], ["M6", 143.624, 93.520], ["M6", 143.624, 95.680], ["M6", 149.024, 2.800], ["M6", 149.024, 4.960], ["M6", 149.024, 7.120], ["M6", 149.024, 9.280], ["M6", 149.024, 11.440], ["M6", 149.024, 13.600], ["M6", 149.024, 15.760], ["M6", 149.024, 17.920], ["M6", 149.024, 20.080], ["M6", 149.024, 22.240], ["M6", 149.024, 24.400], ["M6", 149.024, 26.560], ["M6", 149.024, 28.720], ["M6", 149.024, 30.880], ["M6", 149.024, 33.040], ["M6", 149.024, 35.200], ["M6", 149.024, 37.360], ["M6", 149.024, 39.520], ["M6", 149.024, 41.680], ["M6", 149.024, 43.840], ["M6", 149.024, 46.000], ["M6", 149.024, 48.160], ["M6", 149.024, 50.320], ["M6", 149.024, 52.480], ["M6", 149.024, 54.640], ["M6", 149.024, 56.800], ["M6", 149.024, 58.960], ["M6", 149.024, 61.120], ["M6", 149.024, 63.280], ["M6", 149.024, 65.440], ["M6", 149.024, 67.600], ["M6", 149.024, 69.760], ["M6", 149.024, 71.920], ["M6", 149.024, 74.080], ["M6", 149.024, 76.240], ["M6", 149.024, 78.400], ["M6", 149.024, 80.560], ["M6", 149.024, 82.720], ["M6", 149.024, 84.880], ["M6", 149.024, 87.040], ["M6", 149.024, 89.200], ["M6", 149.024, 91.360], ["M6", 149.024, 93.520], ["M6", 149.024, 95.680], ["M6", 154.424, 2.800], ["M6", 154.424, 4.960], ["M6", 154.424, 7.120], ["M6", 154.424, 9.280], ["M6", 154.424, 11.440], ["M6", 154.424, 13.600], ["M6", 154.424, 15.760], ["M6", 154.424, 17.920], ["M6", 154.424, 20.080], ["M6", 154.424, 22.240], ["M6", 154.424, 24.400], ["M6", 154.424, 26.560], ["M6", 154.424, 28.720], ["M6", 154.424, 30.880], ["M6", 154.424, 33.040], ["M6", 154.424, 35.200], ["M6", 154.424, 37.360], ["M6", 154.424, 39.520], ["M6", 154.424, 41.680], ["M6", 154.424, 43.840], ["M6", 154.424, 46.000], ["M6", 154.424, 48.160], ["M6", 154.424, 50.320], ["M6", 154.424, 52.480], ["M6", 154.424, 54.640], ["M6", 154.424, 56.800], ["M6", 154.424, 58.960], ["M6", 154.424, 61.120], ["M6", 154.424, 63.280], ["M6", 154.424, 65.440], ["M6", 154.424, 67.600], ["M6", 154.424, 69.760], ["M6", 154.424, 71.920], ["M6", 154.424, 74.080], ["M6", 154.424, 76.240], ["M6", 154.424, 78.400], ["M6", 154.424, 80.560], ["M6", 154.424, 82.720], ["M6", 154.424, 84.880], ["M6", 154.424, 87.040], ["M6", 154.424, 89.200], ["M6", 154.424, 91.360], ["M6", 154.424, 93.520], ["M6", 154.424, 95.680]]
sources.VSS = [["M6", 2.136, 2.160], ["M6", 2.136, 4.320], ["M6", 2.136, 6.480], ["M6", 2.136, 8.640], ["M6", 2.136, 10.800], ["M6", 2.136, 12.960], ["M6", 2.136, 15.120], ["M6", 2.136, 17.280], ["M6", 2.136, 19.440], ["M6", 2.136, 21.600], ["M6", 2.136, 23.760], ["M6", 2.136, 25.920], ["M6", 2.136, 28.080], ["M6", 2.136, 30.240], ["M6", 2.136, 32.400], ["M6", 2.136, 34.560], ["M6", 2.136, 36.720], ["M6", 2.136, 38.880], ["M6", 2.136, 41.040], ["M6", 2.136, 43.200], ["M6", 2.136, 45.360], ["M6", 2.136, 47.520], ["M6", 2.136, 49.680], ["M6", 2.136, 51.840], ["M6", 2.136, 54.000], ["M6", 2.136, 56.160], ["M6", 2.136, 58.320], ["M6", 2.136, 60.480], ["M6", 2.136, 62.640], ["M6", 2.136, 64.800], ["M6", 2.136, 66.960], ["M6", 2.136, 69.120], ["M6", 2.136, 71.280], ["M6", 2.136, 73.440], ["M6", 2.136, 75.600], ["M6", 2.136, 77.760], ["M6", 2.136, 79.920], ["M6", 2.136, 82.080], ["M6", 2.136, 84.240], ["M6", 2.136, 86.400], ["M6", 2.136, 88.560], ["M6", 2.136, 90.720], ["M6", 2.136, 92.880], ["M6", 2.136, 95.040], ["M6", 7.536, 2.160], ["M6", 7.536, 4.320], ["M6", 7.536, 6.480], ["M6", 7.536, 8.640], ["M6", 7.536, 10.800], ["M6", 7.536, 12.960], ["M6", 7.536, 15.120], ["M6", 7.536, 17.280], ["M6", 7.536, 19.440], ["M6", 7.536, 21.600], ["M6", 7.536, 23.760], ["M6", 7.536, 25.920], ["M6", 7.536, 28.080], ["M6", 7.536, 30.240], ["M6", 7.536, 32.400], ["M6", 7.536, 34.560], ["M6", 7.536, 36.720], ["M6", 7.536, 38.880], ["M6", 7.536, 41.040], ["M6", 7.536, 43.200], ["M6", 7.536, 45.360], ["M6", 7.536, 47.520], ["M6", 7.536, 49.680], ["M6", 7.536, 51.840], ["M6", 7.536, 54.000], ["M6", 7.536, 56.160], ["M6", 7.536, 58.320], ["M6", 7.536, 60.480], ["M6", 7.536, 62.640], ["M6", 7.536, 64.800], ["M6", 7.536, 66.960], ["M6", 7.536, 69.120], ["M6", 7.536, 71.280], ["M6", 7.536, 73.440], ["M6", 7.536, 75.600], ["M6", 7.536, 77.760], ["M6", 7.536, 79.920], ["M6", 7.536, 82.080], ["M6", 7.536, 84.240], ["M6", 7.536, 86.400], ["M6", 7.536, 88.560], ["M6", 7.536, 90.720], ["M6", 7.536, 92.880], ["M6", 7.536, 95.040], ["M6", 12.936, 2.160], ["M6", 12.936, 4.320], ["M6", 12.936, 6.480], ["M6", 12.936, 8.640], ["M6", 12.936, 10.800], ["M6", 12.936, 12.960], ["M6", 12.936, 15.120], ["M6", 12.936, 17.280], ["M6", 12.936, 19.440], ["M6", 12.936, 21.600], ["M6", 12.936, 23.760], ["M6", 12.936, 25.920], ["M6", 12.936, 28.080], ["M6", 12.936, 30.240], ["M6", 12.936, 32.400], ["M6", 12.936, 34.560], ["M6", 12.936, 36.720], ["M6", 12.936, 38.880], ["M6", 12.936, 41.040], ["M6", 12.936, 43.200], ["M6", 12.936, 45.360], ["M6", 12.936, 47.520], ["M6", 12.936, 49.680], ["M6", 12.936, 51.840], ["M6", 12.936, 54.000], ["M6", 12.936, 56.160], ["M6", 12.936, 58.320], ["M6", 12.936, 60.480], ["M6", 12.936, 62.640], ["M6", 12.936, 64.800], ["M6", 12.936, 66.960], ["M6", 12.936, 69.120], ["M6", 12.936, 71.280], ["M6", 12.936, 73.440], ["M6", 12.936, 75.600], ["M6", 12.936, 77.760], ["M6", 12.936, 79.920], ["M6", 12.936, 82.080], ["M6", 12.936, 84.240], ["M6", 12.936, 86.400], ["M6", 12.936, 88.560], ["M6", 12.936, 90.720], ["M6", 12.936, 92.880], ["M6", 12.936, 95.040], ["M6", 18.336, 2.160], ["M6", 18.336, 4.320], ["M6", 18.336, 6.480], ["M6", 18.336, 8.640], ["M6", 18.336, 10.800], ["M6", 18.336, 12.960], ["M6", 18.336, 15.120], ["M6", 18.336, 17.280], ["M6", 18.336, 19.440], ["M6", 18.336, 21.600], ["M6", 18.336, 23.760], ["M6", 18.336, 25.920], ["M6", 18.336, 28.080], ["M6", 18.336, 30.240], ["M6", 18.336, 32.400], ["M6", 18.336, 34.560], ["M6", 18.336, 36.720], ["M6", 18.336, 38.880], ["M6", 18.336, 41.040], ["M6", 18.336, 43.200], ["M6", 18.336, 45.360], ["M6", 18.336, 47.520], ["M6", 18.336, 49.680], ["M6", 18.336, 51.840], ["M6", 18.336, 54.000], ["M6", 18.336, 56.160], ["M6", 18.336, 58.320], ["M6", 18.336, 60.480], ["M6", 18.336, 62.640], ["M6", 18.336, 64.800], ["M6", 18.336, 66.960], ["M6", 18.336, 69.120], ["M6", 18.336, 71.280], ["M6", 18.336, 73.440], ["M6", 18.336, 75.600], ["M6", 18.336, 77.760], ["M6", 18.336, 79.920], ["M6", 18.336, 82.080], ["M6", 18.336, 84.240], ["M6", 18.336, 86.400], ["M6", 18.336, 88.560], ["M6", 18.336, 90.720], ["M6", 18.336, 92.880], ["M6", 18.336, 95.040], ["M6", 23.736, 2.160], ["M6", 23.736, 4.320], ["M6", 23.736, 6.480], ["M6", 23.736, 8.640], ["M6", 23.736, 10.800], ["M6", 23.736, 12.960], ["M6", 23.736, 15.120], ["M6", 23.736, 17.280], ["M6", 23.736, 19.440], ["M6", 23.736, 21.600], ["M6", 23.736, 23.760], ["M6", 23.736, 25.920], ["M6", 23.736, 28.080], ["M6", 23.736, 30.240], ["M6", 23.736, 32.400], ["M6", 23.736, 34.560], ["M6", 23.736, 36.720], ["M6", 23.736, 38.880], ["M6", 23.736, 41.040], ["M6", 23.736, 43.200], ["M6", 23.736, 45.360], ["M6", 23.736, 47.520], ["M6", 23.736, 49.680], ["M6", 23.736, 51.840], ["M6", 23.736, 54.000], ["M6", 23.736, 56.160], ["M6", 23.736, 58.320], ["M6", 23.736, 60.480], ["M6", 23.736, 62.640], ["M6", 23.736, 64.800], ["M6", 23.736, 66.960], ["M6", 23.736, 69.120], ["M6", 23.736, 71.280], ["M6", 23.736, 73.440], ["M6", 23.736, 75.600], ["M6", 23.736, 77.760], ["M6", 23.736, 79.920], ["M6", 23.736, 82.080], ["M6", 23.736, 84.240], ["M6", 23.736, 86.400], ["M6", 23.736, 88.560], ["M6", 23.736, 90.720], ["M6", 23.736, 92.880], ["M6", 23.736, 95.040], ["M6", 29.136, 2.160], ["M6", 29.136, 4.320], ["M6", 29.136, 6.480], ["M6", 29.136, 8.640], ["M6", 29.136, 10.800], ["M6", 29.136, 12.960], ["M6", 29.136, 15.120], ["M6", 29.136, 17.280], ["M6", 29.136, 19.440], ["M6", 29.136, 21.600], ["M6", 29.136, 23.760], ["M6", 29.136, 25.920], ["M6", 29.136, 28.080], ["M6", 29.136, 30.240], ["M6", 29.136, 32.400], ["M6", 29.136, 34.560], ["M6", 29.136, 36.720], ["M6", 29.136, 38.880], ["M6", 29.136, 41.040], ["M6", 29.136, 43.200], ["M6", 29.136, 45.360], ["M6", 29.136, 47.520], ["M6", 29.136, 49.680], ["M6", 29.136, 51.840], ["M6", 29.136, 54.000], ["M6", 29.136, 56.160], ["M6", 29.136, 58.320], ["M6", 29.136, 60.480], ["M6", 29.136, 62.640], ["M6", 29.136, 64.800], ["M6", 29.136, 66.960], ["M6", 29.136, 69.120], ["M6", 29.136, 71.280], ["M6", 29.136, 73.440], ["M6", 29.136, 75.600], ["M6", 29.136, 77.760], ["M6", 29.136, 79.920], ["M6", 29.136, 82.080], ["M6", 29.136, 84.240], ["M6", 29.136, 86.400], ["M6", 29.136, 88.560], ["M6", 29.136, 90.720], ["M6", 29.136, 92.880], ["M6", 29.136, 95.040], ["M6", 34.536, 2.160], ["M6", 34.536, 4.320], ["M6", 34.536, 6.480], ["M6", 34.536, 8.640], ["M6", 34.536, 10.800], ["M6", 34.536, 12.960], ["M6", 34.536, 15.120], ["M6", 34.536, 17.280], ["M6", 34.536, 19.440], ["M6", 34.536, 21.600], ["M6", 34.536, 23.760], ["M6", 34.536, 25.920], ["M6", 34.536, 28.080], ["M6", 34.536, 30.240], ["M6", 34.536, 32.400], ["M6", 34.536, 34.560], ["M6", 34.536, 36.720], ["M6", 34.536, 38.880], ["M6", 34.536, 41.040], ["M6", 34.536, 43.200], ["M6", 34.536, 45.360], ["M6", 34.536, 47.520], ["M6", 34.536, 49.680], ["M6", 34.536, 51.840], ["M6", 34.536, 54.000], ["M6", 34.536, 56.160], ["M6", 34.536, 58.320], ["M6", 34.536, 60.480], ["M6", 34.536, 62.640], ["M6", 34.536, 64.800], ["M6", 34.536, 66.960], ["M6", 34.536, 69.120], ["M6", 34.536, 71.280], ["M6", 34.536, 73.440], ["M6", 34.536, 75.600], ["M6", 34.536, 77.760], ["M6", 34.536, 79.920], ["M6", 34.536, 82.080], ["M6", 34.536, 84.240], ["M6", 34.536, 86.400], ["M6", 34.536, 88.560], ["M6", 34.536, 90.720], ["M6", 34.536, 92.880], ["M6", 34.536, 95.040], ["M6", 39.936, 2.160], ["M6", 39.936, 4.320], ["M6", 39.936, 92.880], ["M6", 39.936, 95.040], ["M6", 45.336, 2.160], ["M6", 45.336, 4.320], ["M6", 45.336, 92.880], ["M6", 45.336, 95.040], ["M6", 50.736, 2.160], ["M6", 50.736, 4.320], ["M6", 50.736, 92.880], ["M6", 50.736, 95.040], ["M6", 56.136, 2.160], ["M6", 56.136, 4.320], ["M6", 56.136, 92.880], ["M6", 56.136, 95.040], ["M6", 61.536, 2.160], ["M6", 61.536, 4.320], ["M6", 61.536, 92.880], ["M6", 61.536, 95.040], ["M6", 66.936, 2.160], ["M6", 66.936, 4.320], ["M6", 66.936, 92.880], ["M6", 66.936, 95.040], ["M6", 72.336, 2.160], ["M6", 72.336, 4.320], ["M6", 72.336, 92.880], ["M6", 72.336, 95.040], ["M6", 77.736, 2.160], ["M6", 77.736, 4.320], ["M6", 77.736, 92.880], ["M6", 77.736, 95.040], ["M6", 83.136, 2.160], ["M6", 83.136, 4.320], ["M6", 83.136, 92.880], ["M6", 83.136, 95.040], ["M6", 88.536, 2.160], ["M6", 88.536, 4.320], ["M6", 88.536, 92.880], ["M6", 88.536, 95.040], ["M6", 93.936, 2.160], ["M6", 93.936, 4.320], ["M6", 93.936, 92.880], ["M6", 93.936, 95.040], ["M6", 99.336, 2.160], ["M6", 99.336, 4.320], ["M6", 99.336, 92.880], ["M6", 99.336, 95.040], ["M6", 104.736, 2.160], ["M6", 104.736, 4.320], ["M6", 104.736, 92.880], ["M6", 104.736, 95.040], ["M6", 110.136, 2.160], ["M6", 110.136, 4.320], ["M6", 110.136, 92.880], ["M6", 110.136, 95.040], ["M6", 115.536, 2.160], ["M6", 115.536, 4.320], ["M6", 115.536, 92.880], ["M6", 115.536, 95.040], ["M6", 120.936, 2.160], ["M6", 120.936, 4.320], ["M6", 120.936, 6.480], ["M6", 120.936, 8.640], ["M6", 120.936, 10.800], ["M6", 120.936, 12.960], ["M6", 120.936, 15.120], ["M6", 120.936, 17.280], ["M6", 120.936, 19.440], ["M6", 120.936, 21.600], ["M6", 120.936, 23.760], ["M6", 120.936, 25.920], ["M6", 120.936, 28.080], ["M6", 120.936, 30.240], ["M6", 120.936, 32.400], ["M6", 120.936, 34.560], ["M6", 120.936, 36.720], ["M6", 120.936, 38.880], ["M6", 120.936, 41.040], ["M6", 120.936, 43.200], ["M6", 120.936, 45.360], ["M6", 120.936, 47.520], ["M6", 120.936, 49.680], ["M6", 120.936, 51.840], ["M6", 120.936, 54.000], ["M6", 120.936, 56.160], ["M6", 120.936, 58.320], ["M6", 120.936, 60.480], ["M6", 120.936, 62.640], ["M6", 120.936, 64.800], ["M6", 120.936, 66.960], ["M6", 120.936, 69.120], ["M6", 120.936, 71.280], ["M6", 120.936, 73.440], ["M6", 120.936, 75.600], ["M6", 120.936, 77.760], ["M6", 120.936, 79.920], ["M6", 120.936, 82.080], ["M6", 120.936, 84.240], ["M6", 120.936, 86.400], ["M6", 120.936, 88.560], ["M6", 120.936, 90.720], ["M6", 120.936, 92.880], ["M6", 120.936, 95.040], ["M6", 126.336, 2.160], ["M6", 126.336, 4.320], ["M6", 126.336, 6.480], ["M6", 126.336, 8.640], ["M6", 126.336, 10.800], ["M6", 126.336, 12.960], ["M6", 126.336, 15.120], ["M6", 126.336, 17.280], ["M6", 126.336, 19.440], ["M6", 126.336, 21.600], ["M6", 126.336, 23.760], ["M6", 126.336, 25.920], ["M6", 126.336, 28.080], ["M6", 126.336, 30.240], ["M6", 126.336, 32.400], ["M6", 126.336, 34.560], ["M6", 126.336, 36.720], ["M6", 126.336, 38.880], ["M6", 126.336, 41.040], ["M6", 126.336, 43.200], ["M6", 126.336, 45.360], ["M6", 126.336, 47.520], ["M6", 126.336, 49.680], ["M6", 126.336, 51.840], ["M6", 126.336, 54.000], ["M6", 126.336, 56.160], ["M6", 126.336, 58.320], ["M6", 126.336, 60.480], ["M6", 126.336, 62.640], ["M6", 126.336, 64.800], ["M6", 126.336, 66.960], ["M6", 126.336, 69.120], ["M6", 126.336, 71.280], ["M6", 126.336, 73.440], ["M6", 126.336, 75.600], ["M6", 126.336, 77.760], ["M6", 126.336, 79.920], ["M6", 126.336, 82.080], ["M6", 126.336, 84.240], ["M6", 126.336, 86.400], ["M6", 126.336, 88.560], ["M6", 126.336, 90.720], ["M6", 126.336, 92.880], ["M6", 126.336, 95.040], ["M6", 131.736, 2.160], ["M6", 131.736, 4.320], ["M6", 131.736, 6.480], ["M6", 131.736, 8.640], ["M6", 131.736, 10.800], ["M6", 131.736, 12.960], ["M6", 131.736, 15.120], ["M6", 131.736, 17.280], ["M6", 131.736, 19.440], ["M6", 131.736, 21.600], ["M6", 131.736, 23.760], ["M6", 131.736, 25.920], ["M6", 131.736, 28.080], ["M6", 131.736, 30.240], ["M6", 131.736, 32.400], ["M6", 131.736, 34.560], ["M6", 131.736, 36.720], ["M6", 131.736, 38.880], ["M6", 131.736, 41.040], ["M6", 131.736, 43.200], ["M6", 131.736, 45.360], ["M6", 131.736, 47.520], ["M6", 131.736, 49.680], ["M6", 131.736, 51.840], ["M6", 131.736, 54.000], ["M6", 131.736, 56.160], ["M6", 131.736, 58.320], ["M6", 131.736, 60.480], ["M6", 131.736, 62.640], ["M6", 131.736, 64.800], ["M6", 131.736, 66.960], ["M6", 131.736, 69.120], ["M6", 131.736, 71.280], ["M6", 131.736, 73.440], ["M6", 131.736, 75.600], ["M6", 131.736, 77.760], ["M6", 131.736, 79.920], ["M6", 131.736, 82.080], ["M6", 131.736, 84.240], ["M6", 131.736, 86.400], ["M6", 131.736, 88.560], ["M6", 131.736, 90.720], ["M6", 131.736, 92.880], ["M6", 131.736, 95.040], ["M6", 137.136, 2.160], ["M6", 137.136, 4.320], ["M6", 137.136, 6.480], ["M6", 137.136, 8.640], ["M6", 137.136, 10.800], ["M6", 137.136, 12.960], ["M6", 137.136, 15.120], ["M6", 137.136, 17.280], ["M6", 137.136, 19.440], ["M6", 137.136, 21.600], ["M6", 137.136, 23.760], ["M6", 137.136, 25.920], ["M6", 137.136, 28.080], ["M6", 137.136, 30.240], ["M6", 137.136, 32.400], ["M6", 137.136, 34.560], ["M6", 137.136, 36.720], ["M6", 137.136, 38.880], ["M6", 137.136, 41.040], ["M6", 137.136, 43.200], ["M6", 137.136, 45.360], ["M6", 137.136, 47.520], ["M6", 137.136, 49.680], ["M6", 137.136, 51.840], ["M6", 137.136, 54.000], ["M6", 137.136, 56.160], ["M6", 137.136, 58.320], ["M6", 137.136, 60.480], ["M6", 137.136, 62.640], ["M6", 137.136, 64.800], ["M6", 137.136, 66.960], ["M6", 137.136, 69.120], ["M6", 137.136, 71.280], ["M6", 137.136, 73.440], ["M6", 137.136, 75.600], ["M6", 137.136, 77.760], ["M6", 137.136, 79.920], ["M6", 137.136, 82.080], ["M6", 137.136, 84.240], ["M6", 137.136, 86.400], ["M6", 137.136, 88.560], ["M6", 137.136, 90.720], ["M6", 137.136, 92.880], ["M6", 137.136, 95.040], ["M6", 142.536, 2.160], ["M6", 142.536, 4.320], ["M6", 142.536, 6.480], ["M6", 142.536, 8.640], ["M6", 142.536, 10.800], ["M6", 142.536, 12.960], ["M6", 142.536, 15.120], ["M6", 142.536, 17.280], ["M6", 142.536, 19.440], ["M6", 142.536, 21.600], ["M6", 142.536, 23.760], ["M6", 142.536, 25.920], ["M6", 142.536, 28.080], ["M6", 142.536, 30.240], ["M6", 142.536, 32.400], ["M6", 142.536, 34.560], ["M6", 142.536, 36.720], ["M6", 142.536, 38.880], ["M6", 142.536, 41.040], ["M6", 142.536, 43.200], ["M6", 142.536, 45.360], ["M6", 142.536, 47.520], ["M6", 142.536, 49.680], ["M6", 142.536, 51.840], ["M6", 142.536, 54.000], ["M6", 142.536, 56.160], ["M6", 142.536, 58.320], ["M6", 142.536, 60.480], ["M6", 142.536, 62.640], ["M6", 142.536, 64.800], ["M6", 142.536, 66.960], ["M6", 142.536, 69.120], ["M6", 142.536, 71.280], ["M6", 142.536, 73.440], ["M6", 142.536, 75.600], ["M6", 142.536, 77.760], ["M6", 142.536, 79.920], ["M6", 142.536, 82.080], ["M6", 142.536, 84.240], ["M6", 142.536, 86.400], ["M6", 142.536, 88.560], ["M6", 142.536, 90.720], ["M6", 142.536, 92.880], ["M6", 142.536, 95.040], ["M6", 147.936, 2.160], ["M6", 147.936, 4.320], ["M6", 147.936, 6.480], ["M6", 147.936, 8.640], ["M6", 147.936, 10.800], ["M6", 147.936, 12.960], ["M6", 147.936, 15.120], ["M6", 147.936, 17.280], ["M6", 147.936, 19.440], ["M6", 147.936, 21.600], ["M6", 147.936, 23.760], ["M6", 147.936, 25.920], ["M6", 147.936, 28.080], ["M6", 147.936, 30.240], ["M6", 147.936, 32.400], ["M6", 147.936, 34.560], ["M6", 147.936, 36.720], ["M6", 147.936, 38.880], ["M6", 147.936, 41.040], ["M6", 147.936, 43.200], ["M6", 147.936, 45.360], ["M6", 147.936, 47.520], ["M6", 147.936, 49.680], ["M6", 147.936, 51.840], ["M6", 147.936, 54.000], ["M6", 147.936, 56.160], ["M6", 147.936, 58.320], ["M6", 147.936, 60.480], ["M6", 147.936, 62.640], ["M6", 147.936, 64.800], ["M6", 147.936, 66.960], ["M6", 147.936, 69.120], ["M6", 147.936, 71.280], ["M6", 147.936, 73.440], ["M6", 147.936, 75.600], ["M6", 147.936, 77.760], ["M6", 147.936, 79.920], ["M6", 147.936, 82.080], ["M6", 147.936, 84.240], ["M6", 147.936, 86.400], ["M6", 147.936, 88.560], ["M6", 147.936, 90.720], ["M6", 147.936, 92.880], ["M6", 147.936, 95.040], ["M6", 153.336, 2.160], ["M6", 153.336, 4.320], ["M6", 153.336, 6.480], ["M6", 153.336, 8.640], ["M6", 153.336, 10.800], ["M6", 153.336, 12.960], ["M6", 153.336, 15.120], ["M6", 153.336, 17.280], ["M6", 153.336, 19.440], ["M6", 153.336, 21.600], ["M6", 153.336, 23.760], ["M6", 153.336, 25.920], ["M6", 153.336, 28.080], ["M6", 153.336, 30.240], ["M6", 153.336, 32.400], ["M6", 153.336, 34.560], ["M6", 153.336, 36.720], ["M6", 153.336, 38.880], ["M6", 153.336, 41.040], ["M6", 153.336, 43.200], ["M6", 153.336, 45.360], ["M6", 153.336, 47.520], ["M6", 153.336, 49.680], ["M6", 153.336, 51.840], ["M6", 153.336, 54.000], ["M6", 153.336, 56.160], ["M6", 153.336, 58.320], ["M6", 153.336, 60.480], ["M6", 153.336, 62.640], ["M6", 153.336, 64.800], ["M6", 153.336, 66.960], ["M6", 153.336, 69.120], ["M6", 153.336, 71.280], ["M6", 153.336, 73.440], ["M6", 153.336, 75.600], ["M6", 153.336, 77.760], ["M6", 153.336, 79.920], ["M6", 153.336, 82.080], ["M6", 153.336, 84.240], ["M6", 153.336, 86.400], ["M6", 153.336, 88.560], ["M6", 153.336, 90.720], ["M6", 153.336, 92.880], ["M6", 153.336, 95.040]]
