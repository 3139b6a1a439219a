library (cancan_tre_SS) {
}
