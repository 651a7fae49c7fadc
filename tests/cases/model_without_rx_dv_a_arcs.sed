# rx_dv_a loses its setup and hold arcs in the timing model
/^    pin("rx_dv_a") {$/,/^    }$/{
  /^      timing() {$/,/^      }$/d
}
