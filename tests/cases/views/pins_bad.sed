# dma_s_data[5] and dma_s_data[6] trade places on the south edge.
s/^\(    - \)dma_s_data\[5\] + NET dma_s_data\[5\] /\1dma_s_data[6] + NET dma_s_data[6] /
t
s/^\(    - \)dma_s_data\[6\] + NET dma_s_data\[6\] /\1dma_s_data[5] + NET dma_s_data[5] /
